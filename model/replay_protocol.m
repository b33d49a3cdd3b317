-- Replay protocol, messages

const
  PASSES: 3;
  REGIONS: 2;
  MULTIPLIES: 2;
  TAGS: 4;
  COPY_TAGS: 2;
  FAULTS: 2;
  CHAIN_DEPTH: 2;
  CHECK_DEPTH: 6;

type
  Pass: 0..PASSES-1;
  PassCount: 0..PASSES;
  Region: 0..REGIONS-1;
  RegionCount: 0..REGIONS;
  Multiply: 0..MULTIPLIES-1;
  Tag: 0..TAGS-1;
  CopyTag: 0..COPY_TAGS-1;
  Bank: 0..1;
  FaultCount: 0..FAULTS;

  -- data on a limb, after its checks
  Data: enum { GOOD, CORRUPT, WRONG };

  -- partial result T held in one product-bank region
  BankRegion: record
    multiply: Multiply;
    pass: Pass;
    bad: boolean;
  end;

  -- ladder or result region, version = copies that have written it
  CopyRegion: record
    version: 0..MULTIPLIES;
    bad: boolean;
  end;

  Limb: record
    tag: Tag;
    pass: Pass;
    region: Region;
    data: Data;
  end;

  CheckKind: enum { PASS_FLAG, PASS_DONE, COPY_FLAG, COPY_DONE, READ_FLAG, READ_DONE, STREAM_FLAG };

  Check: record
    kind: CheckKind;
    tag: Tag;
    region: Region;
  end;

  ChainQueue: record
    count: 0..CHAIN_DEPTH;
    entry: array[0..CHAIN_DEPTH-1] of Limb;
  end;

  CheckQueue: record
    count: 0..CHECK_DEPTH;
    entry: array[0..CHECK_DEPTH-1] of Check;
  end;

  -- sequencer's pass table, one entry a slot tag
  Slot: record
    live: boolean;
    pass: Pass;
    written: RegionCount;
    done: RegionCount;
    dirty: boolean;
  end;

  Phase: enum { RUN_PASSES, RUN_COPY, PRE_READ, STREAM, FINISHED };

  ReaderState: enum { READER_IDLE, READER_PRE, READER_PRE_WAIT, READER_STREAM, READER_STREAM_WAIT };

var
  phase: Phase;
  multiply: Multiply;
  verified: PassCount;
  nextPass: PassCount;
  nextTag: Tag;
  slot: array[Tag] of Slot;
  replays: 0..1;
  fault: boolean;

  headBusy: boolean;
  headTag: Tag;
  headPass: Pass;
  headRegion: Region;

  chainIn: ChainQueue;
  chainOut: ChainQueue;
  checks: CheckQueue;

  bank: array[Bank] of array[Region] of BankRegion;
  ladder: array[Region] of CopyRegion;
  result: array[Region] of CopyRegion;
  borrow: array[0..1] of boolean;

  copyBusy: boolean;
  copyLive: boolean;
  copyBorrowPass: boolean;
  copyTag: CopyTag;
  copyWord: Region;
  copyRunGood: boolean;

  readerState: ReaderState;
  readerTag: CopyTag;
  readerWord: Region;
  beats: RegionCount;

  faultsLeft: FaultCount;
  struck: FaultCount;

-- bank pairing
function InputBank(pass: Pass): Bank;
begin
  return pass % 2;
end;

function OutputBank(pass: Pass): Bank;
begin
  return (pass + 1) % 2;
end;

-- queues
procedure PushLimb(var queue: ChainQueue; limb: Limb);
begin
  assert queue.count < CHAIN_DEPTH "chain queue overflow";
  queue.entry[queue.count] := limb;
  queue.count := queue.count + 1;
end;

procedure PopLimb(var queue: ChainQueue);
begin
  for i: 0..CHAIN_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

procedure PushCheck(kind: CheckKind; tag: Tag; region: Region);
begin
  assert checks.count < CHECK_DEPTH "check queue overflow";
  checks.entry[checks.count].kind := kind;
  checks.entry[checks.count].tag := tag;
  checks.entry[checks.count].region := region;
  checks.count := checks.count + 1;
end;

procedure PopCheck();
begin
  for i: 0..CHECK_DEPTH-2 do
    if i + 1 < checks.count then
      checks.entry[i] := checks.entry[i + 1];
    end;
  end;
  checks.count := checks.count - 1;
  undefine checks.entry[checks.count];
end;

function PassTagInFlight(tag: Tag): boolean;
begin
  if headBusy & headTag = tag then
    return true;
  end;
  for i: 0..CHAIN_DEPTH-1 do
    if i < chainIn.count & chainIn.entry[i].tag = tag then
      return true;
    end;
    if i < chainOut.count & chainOut.entry[i].tag = tag then
      return true;
    end;
  end;
  for i: 0..CHECK_DEPTH-1 do
    if i < checks.count & (checks.entry[i].kind = PASS_FLAG | checks.entry[i].kind = PASS_DONE) & checks.entry[i].tag = tag then
      return true;
    end;
  end;
  return false;
end;

function CopyTagInFlight(tag: CopyTag): boolean;
begin
  for i: 0..CHECK_DEPTH-1 do
    if i < checks.count & (checks.entry[i].kind = COPY_FLAG | checks.entry[i].kind = COPY_DONE) & checks.entry[i].tag = tag then
      return true;
    end;
  end;
  return false;
end;

-- sequencer actions
procedure ClearSlot(tag: Tag);
begin
  slot[tag].live := false;
  undefine slot[tag].pass;
  undefine slot[tag].written;
  undefine slot[tag].done;
  undefine slot[tag].dirty;
end;

procedure StopHead();
begin
  headBusy := false;
  undefine headTag;
  undefine headPass;
  undefine headRegion;
end;

procedure StopCopy();
begin
  copyBusy := false;
  copyLive := false;
  undefine copyBorrowPass;
  undefine copyWord;
  undefine copyRunGood;
end;

-- a copy replay begins with a borrow pass that writes nothing
procedure StartCopy(borrowPass: boolean);
begin
  copyTag := (copyTag + 1) % COPY_TAGS;
  assert !CopyTagInFlight(copyTag) "copy tag reused while a check of its earlier run is in flight";
  phase := RUN_COPY;
  copyBusy := true;
  copyLive := true;
  copyBorrowPass := borrowPass;
  copyWord := 0;
  copyRunGood := true;
end;

procedure StartPreRead();
begin
  phase := PRE_READ;
  readerTag := (readerTag + 1) % COPY_TAGS;
  readerState := READER_PRE;
  readerWord := 0;
end;

procedure RaiseFault();
begin
  cover beats > 0 "fault after the first beat";
  fault := true;
  for t: Tag do
    if slot[t].live then
      ClearSlot(t);
    end;
  end;
  StopHead();
  StopCopy();
  phase := STREAM;
  readerState := READER_STREAM;
  undefine readerWord;
end;

-- replay from the oldest pass not yet verified
procedure PassMismatch();
begin
  if replays = 1 then
    RaiseFault();
  else
    cover (exists t: Tag do slot[t].live & slot[t].pass = verified & slot[t].written > 0 & slot[t].written < REGIONS end)
      & (exists t: Tag do slot[t].live & slot[t].pass = verified + 1 end)
      "mismatch while the older pass still writes";
    replays := 1;
    for t: Tag do
      if slot[t].live then
        ClearSlot(t);
      end;
    end;
    StopHead();
    nextPass := verified;
  end;
end;

procedure CopyClean();
begin
  StopCopy();
  if multiply < MULTIPLIES - 1 then
    multiply := multiply + 1;
    verified := 0;
    nextPass := 0;
    phase := RUN_PASSES;
  else
    StartPreRead();
  end;
end;

startstate "job start"
begin
  phase := RUN_PASSES;
  multiply := 0;
  verified := 0;
  nextPass := 0;
  nextTag := 0;
  for t: Tag do
    ClearSlot(t);
  end;
  replays := 0;
  fault := false;
  StopHead();
  chainIn.count := 0;
  chainOut.count := 0;
  checks.count := 0;
  for i: 0..CHAIN_DEPTH-1 do
    undefine chainIn.entry[i];
    undefine chainOut.entry[i];
  end;
  for i: 0..CHECK_DEPTH-1 do
    undefine checks.entry[i];
  end;

  -- banks hold garbage, operands are loaded
  for b: Bank do
    for r: Region do
      bank[b][r].multiply := 0;
      bank[b][r].pass := 0;
      bank[b][r].bad := true;
    end;
  end;
  for r: Region do
    ladder[r].version := 0;
    ladder[r].bad := false;
    result[r].version := 0;
    result[r].bad := true;
  end;
  borrow[0] := false;
  borrow[1] := false;

  StopCopy();
  copyTag := 0;
  readerState := READER_IDLE;
  readerTag := 0;
  undefine readerWord;
  beats := 0;
  faultsLeft := FAULTS;
  struck := 0;
end;

-- sequencer starts a pass
-- At most two passes are in flight, as the pass schedule guarantees and the pipeline model checks.
rule "start pass"
  phase = RUN_PASSES & !fault & !headBusy & nextPass < PASSES & nextPass <= verified + 1
==>
begin
  assert !slot[nextTag].live & !PassTagInFlight(nextTag) "slot tag reused while its earlier pass is in flight";
  slot[nextTag].live := true;
  slot[nextTag].pass := nextPass;
  slot[nextTag].written := 0;
  slot[nextTag].done := 0;
  slot[nextTag].dirty := false;
  headBusy := true;
  headTag := nextTag;
  headPass := nextPass;
  headRegion := 0;
  nextTag := (nextTag + 1) % TAGS;
  nextPass := nextPass + 1;
end;

-- head reads T, b, n of one region
-- The head reads a region only after the previous pass's tail has handled it, as the schedule guarantees.
ruleset strike: boolean do
rule "head read"
  headBusy & chainIn.count < CHAIN_DEPTH & checks.count < CHECK_DEPTH
  & (strike -> faultsLeft > 0)
  & (headPass = 0 | verified >= headPass
     | exists t: Tag do slot[t].live & slot[t].pass = headPass - 1 & slot[t].written > headRegion end)
==>
var
  limb: Limb;
  source: BankRegion;
begin
  limb.tag := headTag;
  limb.pass := headPass;
  limb.region := headRegion;
  limb.data := GOOD;
  if headPass > 0 then
    source := bank[InputBank(headPass)][headRegion];
    if source.multiply != multiply | source.pass != headPass - 1 | source.bad then
      limb.data := WRONG;
    end;
  end;
  if ladder[headRegion].version != multiply | ladder[headRegion].bad then
    limb.data := WRONG;
  end;
  if strike then
    faultsLeft := faultsLeft - 1;
    struck := struck + 1;
    limb.data := CORRUPT;
    PushCheck(PASS_FLAG, headTag, headRegion);
  end;
  PushLimb(chainIn, limb);
  if headRegion = REGIONS - 1 then
    StopHead();
  else
    headRegion := headRegion + 1;
  end;
end;
end;

-- element chain, a corrupt limb may trip every later check
ruleset strike: boolean; echo: boolean do
rule "element step"
  chainIn.count > 0 & chainOut.count < CHAIN_DEPTH & checks.count < CHECK_DEPTH
  & (strike -> faultsLeft > 0)
  & (echo -> chainIn.entry[0].data = CORRUPT & !strike)
==>
var
  limb: Limb;
begin
  limb := chainIn.entry[0];
  PopLimb(chainIn);
  if strike then
    faultsLeft := faultsLeft - 1;
    struck := struck + 1;
    limb.data := CORRUPT;
  end;
  if strike | echo then
    PushCheck(PASS_FLAG, limb.tag, limb.region);
  end;
  PushLimb(chainOut, limb);
end;
end;

-- tail writes the output bank, subtracts N in the last pass
-- The tail waits until the previous pass is verified, as the schedule guarantees, and drops discarded limbs.
ruleset strike: boolean; echo: boolean do
rule "tail step"
  chainOut.count > 0 & checks.count < CHECK_DEPTH - 1
  & (!slot[chainOut.entry[0].tag].live | slot[chainOut.entry[0].tag].pass <= verified)
  & (strike -> faultsLeft > 0 & chainOut.entry[0].pass = PASSES - 1)
  & (echo -> chainOut.entry[0].data = CORRUPT & chainOut.entry[0].pass = PASSES - 1 & !strike)
==>
var
  limb: Limb;
begin
  limb := chainOut.entry[0];
  PopLimb(chainOut);
  if slot[limb.tag].live then
    assert limb.region = slot[limb.tag].written "tail receives regions out of order";
    if strike then
      faultsLeft := faultsLeft - 1;
      struck := struck + 1;
      limb.data := CORRUPT;
    end;
    if strike | echo then
      PushCheck(PASS_FLAG, limb.tag, limb.region);
    end;
    if limb.data != GOOD then
      slot[limb.tag].dirty := true;
    end;
    bank[OutputBank(limb.pass)][limb.region].multiply := multiply;
    bank[OutputBank(limb.pass)][limb.region].pass := limb.pass;
    bank[OutputBank(limb.pass)][limb.region].bad := limb.data != GOOD;
    slot[limb.tag].written := slot[limb.tag].written + 1;
    if limb.pass = PASSES - 1 & limb.region = REGIONS - 1 then
      borrow[0] := !slot[limb.tag].dirty;
      borrow[1] := !slot[limb.tag].dirty;
    end;
    PushCheck(PASS_DONE, limb.tag, limb.region);
  end;
end;
end;

-- copy unit, one word a step into the ladder or the result
ruleset strike: boolean do
rule "copy step"
  copyBusy & checks.count < CHECK_DEPTH - 1
  & (strike -> faultsLeft > 0)
==>
var
  source: BankRegion;
begin
  source := bank[OutputBank(PASSES - 1)][copyWord];
  if strike then
    faultsLeft := faultsLeft - 1;
    struck := struck + 1;
  end;
  if source.multiply != multiply | source.pass != PASSES - 1 | source.bad | strike then
    copyRunGood := false;
  end;

  -- borrow pass recomputes the final borrow and loads both registers
  if copyBorrowPass then
    if copyWord = REGIONS - 1 then
      borrow[0] := copyRunGood;
      borrow[1] := copyRunGood;
    end;
    if strike then
      PushCheck(COPY_FLAG, copyTag, copyWord);
    end;
  else
    assert verified = PASSES "copy writes before the last pass is verified";
    if multiply < MULTIPLIES - 1 then
      ladder[copyWord].version := multiply + 1;
      ladder[copyWord].bad := !(copyRunGood & borrow[0]);
    else
      result[copyWord].version := multiply + 1;
      result[copyWord].bad := !(copyRunGood & borrow[0]);
    end;
    if strike | borrow[0] != borrow[1] then
      PushCheck(COPY_FLAG, copyTag, copyWord);
    end;
  end;

  PushCheck(COPY_DONE, copyTag, copyWord);
  if copyWord = REGIONS - 1 then
    copyBusy := false;
    undefine copyWord;
    undefine copyRunGood;
  else
    copyWord := copyWord + 1;
  end;
end;
end;

-- final borrow register flips
rule "borrow flip"
  faultsLeft > 0 & copyBusy & !copyBorrowPass
==>
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  borrow[0] := !borrow[0];
end;

-- result region read before the stream
ruleset strike: boolean do
rule "result pre-read"
  readerState = READER_PRE & checks.count < CHECK_DEPTH - 1
  & (strike -> faultsLeft > 0)
==>
begin
  if strike then
    faultsLeft := faultsLeft - 1;
    struck := struck + 1;
    PushCheck(READ_FLAG, readerTag, readerWord);
  end;
  if readerWord = REGIONS - 1 then
    PushCheck(READ_DONE, readerTag, readerWord);
    readerState := READER_PRE_WAIT;
    undefine readerWord;
  else
    readerWord := readerWord + 1;
  end;
end;
end;

-- result stream, each beat after its own read check
ruleset strike: boolean do
rule "result stream read"
  readerState = READER_STREAM & !fault & checks.count < CHECK_DEPTH
  & (strike -> faultsLeft > 0)
==>
begin
  if strike then
    faultsLeft := faultsLeft - 1;
    struck := struck + 1;
    PushCheck(STREAM_FLAG, 0, readerWord);
    readerState := READER_STREAM_WAIT;
  else
    assert result[readerWord].version = MULTIPLIES & !result[readerWord].bad "result beat carries a wrong word";
    beats := beats + 1;
    if readerWord = REGIONS - 1 then
      readerState := READER_IDLE;
      undefine readerWord;
      phase := FINISHED;
    else
      readerWord := readerWord + 1;
    end;
  end;
end;
end;

-- zero beats after a fault
rule "zero beat"
  readerState = READER_STREAM & fault
==>
begin
  beats := beats + 1;
  if beats = REGIONS then
    readerState := READER_IDLE;
    phase := FINISHED;
  end;
end;

-- sequencer receives one check result
rule "sequencer receives check"
  checks.count > 0
==>
var
  check: Check;
begin
  check := checks.entry[0];
  PopCheck();
  switch check.kind
  case PASS_FLAG:
    if slot[check.tag].live then
      if phase != RUN_PASSES then
        error "pass flag outside the pass phase";
      end;
      PassMismatch();
    else
      cover struck = 1 "flag of a discarded pass dropped";
    end;

  case PASS_DONE:
    if slot[check.tag].live then
      if phase != RUN_PASSES then
        error "pass check outside the pass phase";
      end;
      assert check.region = slot[check.tag].done "pass checks return out of order";
      slot[check.tag].done := slot[check.tag].done + 1;
      if slot[check.tag].done = REGIONS then
        assert slot[check.tag].pass = verified "passes verified out of order";
        assert !slot[check.tag].dirty "verified pass read or computed wrong data";
        cover replays = 1 & slot[check.tag].pass > 0 & slot[check.tag].pass = PASSES - 1 "replayed last pass verified";
        ClearSlot(check.tag);
        verified := verified + 1;
        if verified = PASSES then
          StartCopy(false);
        end;
      end;
    end;

  case COPY_FLAG:
    if copyLive & check.tag = copyTag then
      if phase != RUN_COPY then
        error "copy flag outside the copy phase";
      end;
      if replays = 1 then
        RaiseFault();
      else
        replays := 1;
        cover borrow[0] != borrow[1] "copy replay after a split borrow pair";
        StopCopy();
        StartCopy(true);
      end;
    end;

  case COPY_DONE:
    if copyLive & check.tag = copyTag then
      if phase != RUN_COPY then
        error "copy check outside the copy phase";
      end;
      if check.region = REGIONS - 1 then
        if copyBorrowPass then
          StopCopy();
          StartCopy(false);
        else
          CopyClean();
        end;
      end;
    end;

  case READ_FLAG:
    if phase = PRE_READ & check.tag = readerTag then
      if replays = 1 then
        RaiseFault();
      else
        replays := 1;
        cover true "pre-read replays the last copy";
        readerState := READER_IDLE;
        undefine readerWord;
        StartCopy(true);
      end;
    end;

  case READ_DONE:
    if phase = PRE_READ & check.tag = readerTag then
      if readerState != READER_PRE_WAIT then
        error "pre-read ends while the reader still reads";
      end;
      phase := STREAM;
      readerState := READER_STREAM;
      readerWord := 0;
    end;

  case STREAM_FLAG:
    if readerState != READER_STREAM_WAIT then
      error "stream flag while the reader does not wait";
    end;
    if replays = 1 then
      RaiseFault();
    else
      replays := 1;
      cover beats > 0 "stream word re-read";
      readerState := READER_STREAM;
    end;
  end;
end;

-- job has ended
rule "idle"
  phase = FINISHED
==>
begin
end;

-- checkpoint of the oldest unverified pass
invariant "checkpoint intact"
  (phase = RUN_PASSES & !fault & verified > 0 & verified < PASSES)
  -> forall r: Region do
       bank[InputBank(verified)][r].multiply = multiply
       & bank[InputBank(verified)][r].pass = verified - 1
       & !bank[InputBank(verified)][r].bad
     end;

-- product bank stays the copy's checkpoint
invariant "copy source intact"
  ((phase = RUN_COPY | phase = PRE_READ) & !fault)
  -> forall r: Region do
       bank[OutputBank(PASSES - 1)][r].multiply = multiply
       & bank[OutputBank(PASSES - 1)][r].pass = PASSES - 1
       & !bank[OutputBank(PASSES - 1)][r].bad
     end;

-- operands of the running multiply
invariant "operands intact"
  (phase = RUN_PASSES & !fault)
  -> forall r: Region do ladder[r].version = multiply & !ladder[r].bad end;

invariant "beat count"
  phase = FINISHED -> beats = REGIONS;

invariant "one fault, one replay"
  phase = FINISHED -> ((struck = 0 -> replays = 0 & !fault) & (struck = 1 -> replays = 1 & !fault));

liveness "job ends"
  phase = FINISHED & chainIn.count = 0 & chainOut.count = 0 & checks.count = 0;
