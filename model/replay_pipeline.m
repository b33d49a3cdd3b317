-- Replay pipeline, cycle by cycle

const
  LIMBS: 4;
  ELEMENTS: 2;
  PASSES: 3;
  MULTIPLIES: 2;
  INTERVAL: LIMBS + 6;
  MULTIPLY_CYCLES: PASSES * INTERVAL + LIMBS / 2 + 48;
  T_WORDS: LIMBS / 2 + 1;
  WORDS: LIMBS / 2;
  TAGS: 4;
  FAULTS: 2;

  -- check result reaches the sequencer and the write enables
  CHECK_MIN: 2;
  CHECK_MAX: 5;

  -- offsets from the start of a slot
  FIRST_STEP: 2;
  ELEMENT_HOP: 2;
  FIRST_WRITE: 9;
  VERIFY_AT: FIRST_WRITE + LIMBS - 1 + CHECK_MAX;
  COPY_AT: VERIFY_AT + 1;

  -- offsets from the start of a copy write run or borrow pass
  COPY_BORROW: 1;
  COPY_WRITE: 3;
  COPY_VERIFY: WORDS + CHECK_MAX;

  -- exponent word and its residue in bank A, ahead of the multiply end
  EXPONENT_LEAD: 8;

  -- offsets from the start of the result pre-read
  FIRST_BEAT: WORDS + CHECK_MAX + 1;
  PRE_BORROW: WORDS + CHECK_MAX;

  JOB_CYCLES: MULTIPLIES * MULTIPLY_CYCLES + FIRST_BEAT;
  LAST_CYCLE: JOB_CYCLES + 2 * INTERVAL + 1;

type
  Cycle: 0..LAST_CYCLE;
  Tag: 0..TAGS-1;
  Owner: 0..TAGS;
  Bank: 0..1;
  TWord: 0..T_WORDS-1;
  Word: 0..WORDS-1;
  Pass: 0..PASSES-1;
  PassCount: 0..PASSES;
  Multiply: 0..MULTIPLIES-1;
  Delay: 1..CHECK_MAX;
  Run: 0..1;
  FaultCount: 0..FAULTS;

  -- sequencer's pass table, one entry a slot tag
  Entry: record
    used: boolean;
    live: boolean;
    pass: Pass;
    start: Cycle;
    corrupt: boolean;
    dirty: boolean;
    echo: boolean;
  end;

  BankWord: record
    multiply: Multiply;
    pass: Pass;
    bad: boolean;
    detectable: boolean;
  end;

  CopyWord: record
    version: 0..MULTIPLIES;
    bad: boolean;
  end;

  Phase: enum { RUN_PASSES, RUN_COPY, PRE_READ, FINISHED };

var
  now: Cycle;
  phase: Phase;
  multiply: Multiply;
  multiplyStart: Cycle;
  multiplyEnd: Cycle;
  multiplyReplays: 0..1;
  nextSlotAt: Cycle;
  nextTag: Tag;
  nextPass: PassCount;
  holdUntil: Cycle;
  verifiedCount: PassCount;
  table: array[Tag] of Entry;
  bankOwner: array[Bank] of Owner;
  pending: array[Delay] of array[Tag] of boolean;
  replays: 0..1;
  fault: boolean;

  copyClean: boolean;
  copyRun: Run;
  copyPending: array[Delay] of array[Run] of boolean;
  borrow: array[0..1] of boolean;

  copyAt: Cycle;
  copyScheduled: boolean;
  copyActive: boolean;
  copyLive: boolean;
  copyStart: Cycle;
  copyTag: Run;
  copyRunGood: boolean;
  copyWordBad: array[Word] of boolean;

  borrowAt: Cycle;
  borrowScheduled: boolean;
  borrowActive: boolean;
  borrowStart: Cycle;
  borrowTag: Run;
  borrowRunGood: boolean;

  exponentBad: boolean;
  exponentPending: array[Delay] of boolean;

  preStart: Cycle;
  prePending: array[Delay] of boolean;

  bank: array[Bank] of array[TWord] of BankWord;
  ladder: array[Word] of CopyWord;
  result: array[Word] of CopyWord;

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

function Offset(tag: Tag): Cycle;
begin
  return now - table[tag].start;
end;

-- element k works on limb step j of a slot
function ElementStep(tag: Tag; element: 0..ELEMENTS-1): boolean;
var
  first: 0..LAST_CYCLE;
begin
  first := FIRST_STEP + element * ELEMENT_HOP;
  return table[tag].used & Offset(tag) >= first & Offset(tag) <= first + LIMBS;
end;

-- head reads T word w (passes after the first) and b word w
function HeadRead(tag: Tag): boolean;
begin
  return table[tag].used & Offset(tag) % 2 = 0 & Offset(tag) / 2 < T_WORDS
         & (table[tag].pass > 0 | Offset(tag) / 2 < WORDS);
end;

-- tail subtracts N from word w in the last pass, a cycle before its write
function TailSubtract(tag: Tag): boolean;
begin
  return table[tag].used & table[tag].pass = PASSES - 1
         & Offset(tag) + 1 >= FIRST_WRITE & (Offset(tag) + 1 - FIRST_WRITE) % 2 = 0
         & (Offset(tag) + 1 - FIRST_WRITE) / 2 < T_WORDS;
end;

function TailWrite(tag: Tag): boolean;
begin
  return table[tag].used & Offset(tag) >= FIRST_WRITE & (Offset(tag) - FIRST_WRITE) % 2 = 0
         & (Offset(tag) - FIRST_WRITE) / 2 < T_WORDS;
end;

function CopyReading(): boolean;
begin
  return copyActive & now - copyStart < WORDS;
end;

function BorrowPassReading(): boolean;
begin
  return borrowActive & now - borrowStart < WORDS;
end;

function ExponentReading(): boolean;
begin
  return phase != FINISHED & phase != PRE_READ & multiply < MULTIPLIES - 1
         & now + EXPONENT_LEAD = multiplyEnd;
end;

function PreReading(): boolean;
begin
  return phase = PRE_READ & !copyScheduled & !copyActive & !borrowScheduled & !borrowActive
         & now >= preStart & now - preStart < WORDS;
end;

-- borrow pair is still to be used by a write run
function BorrowHeld(): boolean;
begin
  return phase != FINISHED & verifiedCount = PASSES & !copyClean & !borrowScheduled & !borrowActive
         & (!copyActive | now - copyStart < WORDS + COPY_BORROW);
end;

function TagPending(tag: Tag): boolean;
begin
  return exists d: Delay do pending[d][tag] end;
end;

procedure Strike(tag: Tag; delay: Delay; echo: boolean);
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  table[tag].corrupt := true;
  table[tag].echo := echo;
  pending[delay][tag] := true;
end;

procedure FreeEntry(tag: Tag);
begin
  assert !TagPending(tag) "check of a slot arrives after the slot is retired";
  table[tag].used := false;
  table[tag].live := false;
  undefine table[tag].pass;
  undefine table[tag].start;
  undefine table[tag].corrupt;
  undefine table[tag].dirty;
  undefine table[tag].echo;
end;

procedure RaiseFault();
begin
  cover struck = 2 "second mismatch raises the fault";
  fault := true;
  phase := FINISHED;
end;

function NewCopyTag(): Run;
begin
  copyRun := (copyRun + 1) % 2;
  assert !(exists d: Delay do copyPending[d][copyRun] end) "copy tag reused while a check of its earlier run is in flight";
  return copyRun;
end;

procedure EndCopyRun();
begin
  copyActive := false;
  copyLive := false;
  undefine copyStart;
  undefine copyTag;
  undefine copyRunGood;
  for w: Word do
    undefine copyWordBad[w];
  end;
end;

procedure StartCopyRun();
begin
  copyActive := true;
  copyLive := true;
  copyStart := now;
  copyTag := NewCopyTag();
  copyRunGood := true;
  for w: Word do
    copyWordBad[w] := false;
  end;
end;

procedure EndBorrowPass();
begin
  borrowActive := false;
  undefine borrowStart;
  undefine borrowTag;
  undefine borrowRunGood;
end;

procedure StartBorrowPass();
begin
  borrowActive := true;
  borrowStart := now;
  borrowTag := NewCopyTag();
  borrowRunGood := true;
end;

-- replay from the oldest pass not yet verified, two slots after its own
procedure PassMismatch();
var
  oldest: Owner;
begin
  if replays = 1 then
    RaiseFault();
  else
    replays := 1;
    oldest := TAGS;
    for t: Tag do
      if table[t].used & table[t].live then
        if oldest = TAGS then
          oldest := t;
        elsif table[t].start < table[oldest].start then
          oldest := t;
        end;
      end;
    end;
    assert oldest != TAGS "mismatch with no pass in flight";
    assert table[oldest].pass = verifiedCount "oldest pass in flight is not the next to verify";
    cover (exists t: Tag do table[t].used & table[t].live & t != oldest end)
          & Offset(oldest) > FIRST_WRITE & Offset(oldest) <= FIRST_WRITE + 2 * (T_WORDS - 1)
          "mismatch while the older pass still writes";
    cover !(exists t: Tag do table[t].used & table[t].live & t != oldest end) & table[oldest].start + INTERVAL > now
          "mismatch before the next slot, which stays empty";
    cover table[oldest].pass = PASSES - 1 & Offset(oldest) > FIRST_WRITE + 2 * (T_WORDS - 1)
          "mismatch after the last write of the last pass";
    nextPass := table[oldest].pass;
    holdUntil := table[oldest].start + 2 * INTERVAL;
    assert holdUntil > now "replay slot already passed when the mismatch arrives";
    for t: Tag do
      if table[t].used & table[t].live then
        table[t].live := false;
      end;
    end;
    for b: Bank do
      bankOwner[b] := TAGS;
    end;
    copyScheduled := false;
    undefine copyAt;
    multiplyEnd := multiplyEnd + 2 * INTERVAL;
    multiplyReplays := 1;
  end;
end;

-- the failed run ends, a borrow pass reloads the pair, the write run restarts 2I after the failed one
procedure CopyMismatch();
begin
  if replays = 1 then
    RaiseFault();
  else
    replays := 1;
    cover borrow[0] != borrow[1] "copy replay after a split borrow pair";
    copyLive := false;
    borrowScheduled := true;
    borrowAt := copyStart + COPY_VERIFY + 1;
    copyScheduled := true;
    copyAt := copyStart + 2 * INTERVAL;
    multiplyEnd := multiplyEnd + 2 * INTERVAL;
    multiplyReplays := 1;
  end;
end;

procedure StartMultiply();
begin
  multiplyStart := now;
  multiplyEnd := now + MULTIPLY_CYCLES;
  multiplyReplays := 0;
  nextSlotAt := now;
  nextPass := 0;
  holdUntil := now;
  verifiedCount := 0;
  copyClean := false;
  phase := RUN_PASSES;
end;

startstate "job start"
begin
  now := 0;
  multiply := 0;
  nextTag := 0;
  for t: Tag do
    table[t].used := false;
    table[t].live := false;
    for d: Delay do
      pending[d][t] := false;
    end;
  end;
  for b: Bank do
    bankOwner[b] := TAGS;
    for w: TWord do
      bank[b][w].multiply := 0;
      bank[b][w].pass := 0;
      bank[b][w].bad := true;
      bank[b][w].detectable := false;
    end;
  end;
  for w: Word do
    ladder[w].version := 0;
    ladder[w].bad := false;
    result[w].version := 0;
    result[w].bad := true;
  end;
  for d: Delay do
    for r: Run do
      copyPending[d][r] := false;
    end;
    exponentPending[d] := false;
    prePending[d] := false;
  end;
  replays := 0;
  fault := false;
  copyScheduled := false;
  undefine copyAt;
  borrowScheduled := false;
  undefine borrowAt;
  copyRun := 0;
  EndCopyRun();
  EndBorrowPass();
  borrow[0] := false;
  borrow[1] := false;
  exponentBad := false;
  undefine preStart;
  faultsLeft := FAULTS;
  struck := 0;
  StartMultiply();
end;

-- faults strike a step of the current cycle
ruleset tag: Tag; delay: Delay; echo: boolean do
rule "strike head read"
  phase != FINISHED & faultsLeft > 0 & delay >= CHECK_MIN & HeadRead(tag)
==>
begin
  Strike(tag, delay, echo);
end;

rule "strike tail subtraction"
  phase != FINISHED & faultsLeft > 0 & delay >= CHECK_MIN & TailSubtract(tag)
==>
begin
  Strike(tag, delay, echo);
end;
end;

ruleset tag: Tag; element: 0..ELEMENTS-1; delay: Delay; echo: boolean do
rule "strike element sum"
  phase != FINISHED & faultsLeft > 0 & delay >= CHECK_MIN & ElementStep(tag, element)
==>
begin
  Strike(tag, delay, echo);
end;
end;

ruleset delay: Delay do
rule "strike copy read"
  phase != FINISHED & faultsLeft > 0 & delay >= CHECK_MIN & CopyReading()
==>
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  copyWordBad[now - copyStart] := true;
  copyRunGood := false;
  copyPending[delay][copyTag] := true;
end;

rule "strike borrow pass read"
  phase != FINISHED & faultsLeft > 0 & delay >= CHECK_MIN & BorrowPassReading()
==>
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  borrowRunGood := false;
  copyPending[delay][borrowTag] := true;
end;

rule "strike exponent read"
  faultsLeft > 0 & delay >= CHECK_MIN & ExponentReading()
==>
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  exponentBad := true;
  exponentPending[delay] := true;
end;

rule "strike result pre-read"
  faultsLeft > 0 & delay >= CHECK_MIN & PreReading()
==>
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  prePending[delay] := true;
end;
end;

rule "strike borrow"
  faultsLeft > 0 & BorrowHeld()
==>
begin
  faultsLeft := faultsLeft - 1;
  struck := struck + 1;
  borrow[0] := !borrow[0];
end;

-- one core clock
rule "clock"
  phase != FINISHED & now < LAST_CYCLE
==>
var
  access: array[Bank] of 0..4;
  mismatch: boolean;
  o: 0..LAST_CYCLE;
  w: 0..LAST_CYCLE;
  p: Pass;
  target: Bank;
begin
  for b: Bank do
    access[b] := 0;
  end;

  -- take check results that arrive now
  mismatch := false;
  for t: Tag do
    if pending[1][t] then
      if table[t].used & table[t].live then
        mismatch := true;
      else
        cover struck = 1 "flag of a discarded pass dropped";
      end;
    end;
  end;
  if mismatch then
    PassMismatch();
  end;
  if phase != FINISHED & copyActive & copyLive & copyPending[1][copyTag] then
    CopyMismatch();
  end;
  if phase != FINISHED & borrowActive & copyPending[1][borrowTag] then
    assert replays = 1 "borrow pass runs outside a replay";
    RaiseFault();
  end;
  if phase != FINISHED & exponentPending[1] then
    if replays = 1 then
      RaiseFault();
    else
      replays := 1;
      cover true "exponent word re-read";
      multiplyEnd := multiplyEnd + 2 * INTERVAL;
      multiplyReplays := 1;
    end;
  end;
  if phase = PRE_READ & prePending[1] then
    if replays = 1 then
      RaiseFault();
    else
      replays := 1;
      cover true "pre-read replays the last copy";
      copyClean := false;
      borrowScheduled := true;
      borrowAt := preStart + PRE_BORROW;
      copyScheduled := true;
      copyAt := borrowAt + WORDS + 1;
      preStart := preStart + 2 * INTERVAL;
      assert copyAt + COPY_VERIFY < preStart "last copy reruns past the restart of the pre-read";
    end;
  end;
  if phase = FINISHED then
    return;
  end;

  -- end of a multiply
  if now = multiplyEnd & phase != PRE_READ then
    assert copyClean "multiply ends before its copy is clean";
    assert !exponentBad "next multiply starts on an exponent word that failed its check";
    assert now = multiplyStart + MULTIPLY_CYCLES + 2 * INTERVAL * multiplyReplays "multiply length differs from the schedule";
    if multiply < MULTIPLIES - 1 then
      multiply := multiply + 1;
      StartMultiply();
    else
      phase := PRE_READ;
      preStart := now;
    end;
  end;

  -- first result beat after the pre-read
  if phase = PRE_READ & now = preStart + FIRST_BEAT then
    assert forall v: Word do result[v].version = MULTIPLIES & !result[v].bad end "wrong result";
    assert now = JOB_CYCLES + 2 * INTERVAL * replays "first beat differs from the schedule";
    assert struck = 0 -> replays = 0 "replay without a fault";
    assert struck = 1 -> replays = 1 "one fault costs other than one replay";
    phase := FINISHED;
    return;
  end;

  -- tail writes, inhibited for discarded passes
  for t: Tag do
    if TailWrite(t) & table[t].live then
      w := (Offset(t) - FIRST_WRITE) / 2;
      p := table[t].pass;
      target := OutputBank(p);
      assert bankOwner[target] = t "live pass writes a bank it does not own";
      access[target] := access[target] + 1;
      bank[target][w].multiply := multiply;
      bank[target][w].pass := p;
      bank[target][w].bad := table[t].corrupt | table[t].dirty;
      bank[target][w].detectable := table[t].echo;
      if p = PASSES - 1 & w = T_WORDS - 1 then
        borrow[0] := !(table[t].corrupt | table[t].dirty);
        borrow[1] := borrow[0];
      end;
    end;
  end;

  -- copy writes its destination
  if copyActive & now >= copyStart + COPY_WRITE & now - copyStart - COPY_WRITE < WORDS then
    w := now - copyStart - COPY_WRITE;
    assert verifiedCount = PASSES "copy writes before the last pass is verified";
    if multiply < MULTIPLIES - 1 then
      ladder[w].version := multiply + 1;
      ladder[w].bad := copyWordBad[w];
    else
      result[w].version := multiply + 1;
      result[w].bad := copyWordBad[w];
    end;
  end;

  -- head reads T and b
  for t: Tag do
    if HeadRead(t) then
      w := Offset(t) / 2;
      p := table[t].pass;
      if p > 0 then
        target := InputBank(p);
        access[target] := access[target] + 1;
        if bank[target][w].multiply != multiply | bank[target][w].pass != p - 1 | bank[target][w].bad then
          table[t].dirty := true;
          if bank[target][w].bad & bank[target][w].detectable then
            pending[CHECK_MAX][t] := true;
          end;
        end;
      end;
      if w < WORDS then
        if ladder[w].version != multiply | ladder[w].bad then
          table[t].dirty := true;
        end;
      end;
    end;
  end;

  -- corrupt limbs trip every later element check
  for t: Tag do
    if table[t].used then
      if table[t].corrupt & table[t].echo & (exists k: 0..ELEMENTS-1 do ElementStep(t, k) end) then
        pending[CHECK_MAX][t] := true;
      end;
    end;
  end;

  -- exponent residue shares bank A
  if ExponentReading() then
    access[0] := access[0] + 1;
    if !(exists d: Delay do exponentPending[d] end) then
      exponentBad := false;
    end;
  end;

  -- copy write run reads T and compares the borrow pair at each use
  if copyActive then
    o := now - copyStart;
    if o < WORDS then
      target := OutputBank(PASSES - 1);
      access[target] := access[target] + 1;
      if bank[target][o].multiply != multiply | bank[target][o].pass != PASSES - 1 | bank[target][o].bad then
        copyWordBad[o] := true;
        copyRunGood := false;
      end;
    end;
    if o >= COPY_BORROW & o - COPY_BORROW < WORDS then
      if !borrow[0] then
        copyWordBad[o - COPY_BORROW] := true;
      end;
      if borrow[0] != borrow[1] then
        copyPending[CHECK_MIN][copyTag] := true;
      end;
    end;
    if o = COPY_VERIFY then
      assert !(exists d: Delay do copyPending[d][copyTag] end) "copy check arrives after the copy is verified";
      if copyLive then
        copyClean := true;
      end;
      EndCopyRun();
    end;
  end;

  -- borrow pass reads T and N again and loads both borrow registers
  if borrowActive then
    o := now - borrowStart;
    if o < WORDS then
      target := OutputBank(PASSES - 1);
      access[target] := access[target] + 1;
      if bank[target][o].multiply != multiply | bank[target][o].pass != PASSES - 1 | bank[target][o].bad then
        borrowRunGood := false;
      end;
    end;
    if o = WORDS then
      borrow[0] := borrowRunGood;
      borrow[1] := borrowRunGood;
    end;
    if o = COPY_VERIFY then
      assert !(exists d: Delay do copyPending[d][borrowTag] end) "borrow pass check arrives after the pass ends";
      EndBorrowPass();
    end;
  end;

  -- verify passes whose checks have all returned
  for t: Tag do
    if table[t].used then
      if Offset(t) = VERIFY_AT then
        if table[t].live then
          assert !table[t].corrupt "pass verified with a fault whose check has not returned";
          assert !table[t].dirty "verified pass read wrong data";
          assert table[t].pass = verifiedCount "passes verified out of order";
          p := table[t].pass;
          verifiedCount := verifiedCount + 1;
          bankOwner[OutputBank(p)] := TAGS;
          bankOwner[InputBank(p)] := TAGS;
          for u: Tag do
            if table[u].used & table[u].live & u != t then
              if table[u].pass = p + 1 then
                bankOwner[OutputBank(p + 1)] := u;
              end;
            end;
          end;
        end;
        FreeEntry(t);
      end;
    end;
  end;

  -- start a slot
  if phase = RUN_PASSES & now = nextSlotAt then
    assert !table[nextTag].used & !TagPending(nextTag) "slot tag reused while its earlier pass is in flight";
    if nextPass < PASSES & now >= holdUntil then
      table[nextTag].used := true;
      table[nextTag].live := true;
      table[nextTag].pass := nextPass;
      table[nextTag].start := now;
      table[nextTag].corrupt := false;
      table[nextTag].dirty := false;
      table[nextTag].echo := false;
      if nextPass = 0 | verifiedCount >= nextPass then
        bankOwner[OutputBank(nextPass)] := nextTag;
      end;
      if nextPass = PASSES - 1 then
        copyScheduled := true;
        copyAt := now + COPY_AT;
      end;
      nextPass := nextPass + 1;
    end;
    nextTag := (nextTag + 1) % TAGS;
    nextSlotAt := now + INTERVAL;
  end;

  -- start a borrow pass or a copy write run
  if borrowScheduled & now = borrowAt then
    assert !copyActive & !borrowActive "borrow pass starts while the copy runs";
    borrowScheduled := false;
    undefine borrowAt;
    StartBorrowPass();
  end;
  if copyScheduled & now = copyAt then
    assert verifiedCount = PASSES "copy starts before the last pass is verified";
    assert !copyActive "copy run starts while the last one runs";
    assert !borrowActive | now - borrowStart > WORDS "copy run starts before the borrow pass has loaded the pair";
    if phase = RUN_PASSES then
      phase := RUN_COPY;
    end;
    copyScheduled := false;
    undefine copyAt;
    StartCopyRun();
  end;

  for b: Bank do
    assert access[b] <= 1 "product bank accessed twice in one cycle";
  end;

  -- advance the check pipelines
  for d: Delay do
    for t: Tag do
      if d < CHECK_MAX then
        pending[d][t] := pending[d + 1][t];
      else
        pending[d][t] := false;
      end;
    end;
    for r: Run do
      if d < CHECK_MAX then
        copyPending[d][r] := copyPending[d + 1][r];
      else
        copyPending[d][r] := false;
      end;
    end;
    if d < CHECK_MAX then
      exponentPending[d] := exponentPending[d + 1];
      prePending[d] := prePending[d + 1];
    else
      exponentPending[d] := false;
      prePending[d] := false;
    end;
  end;
  now := now + 1;
end;

rule "idle"
  phase = FINISHED
==>
begin
end;

-- checkpoint of the oldest unverified pass
invariant "checkpoint intact"
  (phase = RUN_PASSES & !fault & verifiedCount > 0 & verifiedCount < PASSES)
  -> forall w: TWord do
       bank[InputBank(verifiedCount)][w].multiply = multiply
       & bank[InputBank(verifiedCount)][w].pass = verifiedCount - 1
       & !bank[InputBank(verifiedCount)][w].bad
     end;

-- product bank stays the copy's checkpoint until the copy is clean
invariant "copy source intact"
  (((phase = RUN_COPY | phase = RUN_PASSES) & verifiedCount = PASSES & !copyClean) | phase = PRE_READ) & !fault
  -> forall w: TWord do
       bank[OutputBank(PASSES - 1)][w].multiply = multiply
       & bank[OutputBank(PASSES - 1)][w].pass = PASSES - 1
       & !bank[OutputBank(PASSES - 1)][w].bad
     end;

invariant "operands intact"
  (phase = RUN_PASSES & !fault)
  -> forall w: Word do ladder[w].version = multiply & !ladder[w].bad end;

liveness "job ends"
  phase = FINISHED;
