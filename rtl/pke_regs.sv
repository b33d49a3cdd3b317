// Control and status registers

module pke_regs #(
  parameter int NUM_ELEMENTS = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        check_enable,

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  output logic        start_request,
  output logic [2:0]  job_oplen,
  output logic [12:0] job_explen,
  output logic [30:0] inject,
  output logic [13:0] inject_multiply,
  output logic        inject_write,

  input  logic        engine_in_reset,
  input  logic        engine_busy,
  input  logic        start_accept,
  input  logic        job_done_event,
  input  logic        job_fault_event,
  input  logic        job_error_event,
  input  logic        inject_fired_event,
  input  logic [31:0] cycles,
  input  logic [7:0]  replays
);

  // Word addresses
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CONFIG = 6'h01;
  localparam logic [5:0] WORD_CTRL = 6'h02;
  localparam logic [5:0] WORD_STATUS = 6'h03;
  localparam logic [5:0] WORD_OPLEN = 6'h04;
  localparam logic [5:0] WORD_EXPLEN = 6'h05;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h06;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h07;
  localparam logic [5:0] WORD_CYCLES = 6'h08;
  localparam logic [5:0] WORD_REPLAYS = 6'h09;
  localparam logic [5:0] WORD_INJECT = 6'h0A;
  localparam logic [5:0] WORD_INJECT_MUL = 6'h0B;

  localparam logic [31:0] ID_VALUE = 32'h4A50_4B01;
  localparam logic [3:0] ELEMENT_COUNT = 4'(NUM_ELEMENTS);
  localparam logic [3:0] LARGEST_OPLEN = 4'd4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Event bit positions of IRQ_STATUS
  localparam int EVENT_DONE = 0;
  localparam int EVENT_FAULT = 1;
  localparam int EVENT_ERROR = 2;
  localparam int EVENT_ABORTED = 3;

  logic        write_address_held;
  logic [5:0]  write_word;
  logic        write_data_held;
  logic [31:0] write_value;
  logic        job_running;
  logic [3:0]  job_status;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [2:0]  oplen;
  logic [12:0] explen;

  // Detect handshakes
  logic write_address_fire;
  logic write_data_fire;
  logic write_apply;
  logic read_fire;

  assign write_address_fire = s_axi_awvalid && s_axi_awready;
  assign write_data_fire = s_axi_wvalid && s_axi_wready;
  assign write_apply = write_address_held && write_data_held;
  assign read_fire = s_axi_arvalid && s_axi_arready;

  // Decode the held write
  logic write_ctrl;
  logic write_oplen;
  logic write_explen;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_inject;
  logic write_inject_multiply;
  logic write_mapped;
  logic write_start;
  logic oplen_in_range;
  logic explen_in_range;

  assign write_ctrl = write_apply && write_word == WORD_CTRL;
  assign write_oplen = write_apply && write_word == WORD_OPLEN;
  assign write_explen = write_apply && write_word == WORD_EXPLEN;
  assign write_irq_status = write_apply && write_word == WORD_IRQ_STATUS;
  assign write_irq_enable = write_apply && write_word == WORD_IRQ_ENABLE;
  assign write_inject = write_apply && write_word == WORD_INJECT;
  assign write_inject_multiply = write_apply && write_word == WORD_INJECT_MUL;
  assign write_mapped = write_word <= WORD_INJECT_MUL;
  assign write_start = write_ctrl && write_value[0];
  assign oplen_in_range = write_value >= 32'd1 && write_value <= 32'd4;
  assign explen_in_range = write_value >= 32'd1 && write_value <= 32'd4096;

  // Decide the START
  logic start_refused;
  logic start_pending;
  logic start_accepted;
  logic start_dropped;

  assign start_refused = write_start && (engine_in_reset || job_running);
  assign start_pending = write_start && !start_refused;
  assign start_accepted = start_request && start_accept;
  assign start_dropped = start_request && !start_accept && engine_in_reset;

  // Compute the write channel's next state
  logic write_address_held_next;
  logic write_data_held_next;
  logic start_request_next;
  logic response_valid_next;
  logic write_closed_next;

  assign write_address_held_next = write_address_fire || (write_address_held && !write_apply);
  assign write_data_held_next = write_data_fire || (write_data_held && !write_apply);
  assign start_request_next = start_pending || (start_request && !start_accepted && !start_dropped);
  assign response_valid_next = (write_apply && !start_pending) || start_accepted || start_dropped || (s_axi_bvalid && !s_axi_bready);
  assign write_closed_next = start_request_next || response_valid_next;

  // Hold write address and data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      s_axi_awready <= !write_address_held_next && !write_closed_next;
      s_axi_wready <= !write_data_held_next && !write_closed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_fire) begin
      write_word <= s_axi_awaddr[7:2];
    end
  end

  always_ff @(posedge clk) begin
    if (write_data_fire) begin
      write_value <= s_axi_wdata;
    end
  end

  // Answer the write or hold the START
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      start_request <= start_request_next;
      s_axi_bvalid <= response_valid_next;
      if (start_accepted) begin
        s_axi_bresp <= RESP_OKAY;
      end else if (start_dropped || start_refused) begin
        s_axi_bresp <= RESP_SLVERR;
      end else if (write_apply) begin
        if (!write_mapped || (write_oplen && !oplen_in_range) || (write_explen && !explen_in_range)) begin
          s_axi_bresp <= RESP_SLVERR;
        end else begin
          s_axi_bresp <= RESP_OKAY;
        end
      end
    end
  end

  // Store job lengths
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      oplen <= 3'd1;
    end else if (write_oplen && oplen_in_range) begin
      oplen <= write_value[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      explen <= 13'd1;
    end else if (write_explen && explen_in_range) begin
      explen <= write_value[12:0];
    end
  end

  assign job_oplen = oplen;
  assign job_explen = explen;

  // Track the running job
  // A core reset clears engine_busy a few cycles before engine_in_reset arrives
  // here, so the job is held running until then and the abort becomes an event.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_running <= 1'b0;
    end else if (engine_in_reset || job_done_event) begin
      job_running <= 1'b0;
    end else if (engine_busy) begin
      job_running <= 1'b1;
    end
  end

  // Collect job events
  logic [3:0] job_event;

  always_comb begin
    job_event = 4'd0;
    job_event[EVENT_DONE] = job_done_event;
    job_event[EVENT_FAULT] = job_fault_event;
    job_event[EVENT_ERROR] = job_error_event;
    job_event[EVENT_ABORTED] = engine_in_reset && job_running;
  end

  // Keep job status until the next START
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_status <= 4'd0;
    end else if (start_accepted) begin
      job_status <= job_event;
    end else begin
      job_status <= job_status | job_event;
    end
  end

  // Set and clear interrupt status
  // A new event outranks a write-one-to-clear of the same bit.
  logic [3:0] irq_clear;

  assign irq_clear = write_irq_status ? write_value[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= 4'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | job_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_enable <= 4'd0;
    end else if (write_irq_enable) begin
      irq_enable <= write_value[3:0];
    end
  end

  assign irq = |(irq_status & irq_enable);

  // Store the injection setup
  // A write in the same cycle as a firing keeps the written ARM.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject <= 31'd0;
    end else if (write_inject) begin
      inject <= write_value[30:0];
    end else if (inject_fired_event && !inject[1]) begin
      inject[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_write <= 1'b0;
    end else begin
      inject_write <= write_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_multiply <= 14'd0;
    end else if (write_inject_multiply) begin
      inject_multiply <= write_value[13:0];
    end
  end

  // Select read data
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_word = s_axi_araddr[7:2];

  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID: read_value = ID_VALUE;
      WORD_CONFIG: read_value = {24'd0, LARGEST_OPLEN, ELEMENT_COUNT};
      WORD_CTRL: read_value = 32'd0;
      WORD_STATUS: read_value = {26'd0, engine_in_reset, job_status, job_running};
      WORD_OPLEN: read_value = {29'd0, oplen};
      WORD_EXPLEN: read_value = {19'd0, explen};
      WORD_IRQ_STATUS: read_value = {28'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      WORD_CYCLES: read_value = cycles;
      WORD_REPLAYS: read_value = {24'd0, replays};
      WORD_INJECT: read_value = {1'b0, inject};
      WORD_INJECT_MUL: read_value = {18'd0, inject_multiply};
      default: read_mapped = 1'b0;
    endcase
  end

  // Answer reads
  logic read_valid_next;

  assign read_valid_next = read_fire || (s_axi_rvalid && !s_axi_rready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_arready <= !read_valid_next;
      s_axi_rvalid <= read_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_fire) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Check the engine handshake
  assert property (@(posedge clk) disable iff (!check_enable) !start_accept || start_request);
  assert property (@(posedge clk) disable iff (!check_enable) !(start_request && s_axi_bvalid));

endmodule
