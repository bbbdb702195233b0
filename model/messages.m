-- Woodlark-IOB message protocol between the bridge (requester) and one CHI home

const
  WRITE_DEPTH: 2;
  READ_DEPTH: 2;
  LINES: 2;
  TAGS: 2;
  PARK_DEPTH: 1;
  OPS: 4;
  DBIDS: 2;
  RETRIES: 1;
  READS: true;

  -- Hold a write line's REQ while an older write with its tag lacks its Comp.
  -- Without it two same-line writes can pass each other in the mesh (Order is 0).
  SAME_LINE_HOLD: true;
  -- Clear to let a parked line issue before the write it waits for is observed.
  PARK_WAIT: true;
  -- Clear to make a parked line wait for the oldest unobserved write of its tag.
  WAIT_ON_YOUNGEST: true;
  -- Clear to issue parked lines in queue order instead of oldest ready first.
  OLDEST_READY_FIRST: true;
  -- Clear to replace the sticky ready bit by the observed flag of the awaited entry.
  STICKY_READY: true;

type
  WriteIndex: 0..WRITE_DEPTH-1;
  ReadIndex: 0..READ_DEPTH-1;
  Line: 0..LINES-1;
  LineTag: 0..TAGS-1;
  Seq: 0..OPS-1;
  Count: 0..OPS;
  Value: 0..OPS;
  Dbid: scalarset(DBIDS);
  Beat: 0..1;

  OpKind: enum { NoOp, WriteOp, ReadOp };

  -- a write line is in the REQ queue, in the park queue, or issued on REQ
  WriteStep: enum { Queued, Parked, Issued };

  History: record
    kind: OpKind;
    line: Line;
    retried: boolean;
  end;

  -- bridge write ring entry
  WriteEntry: record
    live: boolean;
    seq: Seq;
    line: Line;
    step: WriteStep;
    waitFor: WriteIndex;
    ready: boolean;
    hasDbid: boolean;
    dbid: Dbid;
    observed: boolean;
    retried: boolean;
    dataSent: boolean;
    ackSent: boolean;
    ackPassed: boolean;
  end;

  -- bridge read ring entry
  ReadEntry: record
    live: boolean;
    seq: Seq;
    line: Line;
    relaxed: boolean;
    issued: boolean;
    beatSeen: array [Beat] of boolean;
    value: Value;
    failed: boolean;
  end;

  -- home view of one write TxnID, until both its DBID and its Comp are sent
  HomeWrite: record
    pending: boolean;
    seq: Seq;
    line: Line;
    hasDbid: boolean;
    dbid: Dbid;
    compSent: boolean;
  end;

  -- home view of one write after that, kept by DBID
  HomeDbid: record
    busy: boolean;
    seq: Seq;
    line: Line;
    handed: boolean;
    dataIn: boolean;
    value: Value;
    ackIn: boolean;
  end;

  -- messages in flight, one slot per kind and TxnID, tagged with the sender's sequence number
  Tag: record
    valid: boolean;
    seq: Seq;
    dbid: Dbid;
  end;

  DataTag: record
    valid: boolean;
    seq: Seq;
    value: Value;
  end;

var
  history: array [Seq] of History;
  nextSeq: Count;
  retriesLeft: 0..RETRIES;
  retryCount: 0..OPS;
  pcrdCount: 0..OPS;

  writeRing: array [WriteIndex] of WriteEntry;
  writeHead: WriteIndex;
  writeTail: WriteIndex;
  writeCount: 0..WRITE_DEPTH;
  ackPointer: WriteIndex;
  readRing: array [ReadIndex] of ReadEntry;
  readHead: ReadIndex;
  readTail: ReadIndex;
  readCount: 0..READ_DEPTH;

  homeWrite: array [WriteIndex] of HomeWrite;
  homeRead: array [ReadIndex] of Tag;
  homeDbid: array [Dbid] of HomeDbid;
  holder: array [Line] of Tag;
  memory: array [Line] of Value;

  -- REQ channel
  writeReq: array [WriteIndex] of Tag;
  readReq: array [ReadIndex] of Tag;
  -- RSP channel, home to bridge
  dbidResp: array [WriteIndex] of Tag;
  comp: array [WriteIndex] of Tag;
  compDbidResp: array [WriteIndex] of Tag;
  writeRetry: array [WriteIndex] of Tag;
  readRetry: array [ReadIndex] of Tag;
  pcrdInFlight: 0..OPS;
  -- RSP channel, bridge to home (TxnID is the DBID)
  compAck: array [Dbid] of Tag;
  -- DAT channel
  writeData: array [Dbid] of DataTag;
  compData: array [ReadIndex] of array [Beat] of DataTag;

-- helpers

function NextWrite(index: WriteIndex): WriteIndex;
begin
  if index = WRITE_DEPTH-1 then return 0; else return index+1; endif;
end;

function NextRead(index: ReadIndex): ReadIndex;
begin
  if index = READ_DEPTH-1 then return 0; else return index+1; endif;
end;

function OlderWritesObserved(seq: Seq): boolean;
begin
  for w: WriteIndex do
    if writeRing[w].live & writeRing[w].seq < seq & !writeRing[w].observed then
      return false;
    endif;
  endfor;
  return true;
end;

function TagOf(l: Line): LineTag;
begin
  return l % TAGS;
end;

-- v is older than w, has its tag, and is parked or issued and unobserved
function Blocks(v: WriteIndex; w: WriteIndex): boolean;
begin
  if !writeRing[v].live | writeRing[v].seq >= writeRing[w].seq
     | TagOf(writeRing[v].line) != TagOf(writeRing[w].line) then
    return false;
  endif;
  return writeRing[v].step = Parked | writeRing[v].step = Issued & !writeRing[v].observed;
end;

function MustWait(w: WriteIndex): boolean;
begin
  for v: WriteIndex do
    if Blocks(v, w) then return true; endif;
  endfor;
  return false;
end;

function IssuedUnobservedOfTag(w: WriteIndex): 0..WRITE_DEPTH;
var count: 0..WRITE_DEPTH;
begin
  count := 0;
  for v: WriteIndex do
    if Blocks(v, w) then
      if writeRing[v].step = Issued then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- the write that w waits for: the youngest blocking write, or in the variant the oldest
function Awaited(w: WriteIndex): WriteIndex;
var chosen: WriteIndex;
var found: boolean;
begin
  found := false;
  for v: WriteIndex do
    if Blocks(v, w) then
      if !found then
        chosen := v;
        found := true;
      elsif WAIT_ON_YOUNGEST = (writeRing[v].seq > writeRing[chosen].seq) then
        chosen := v;
      endif;
    endif;
  endfor;
  assert found "parked line with nothing to wait for";
  return chosen;
end;

-- ghost: every older write of the tag is observed, so the spec lets w issue
function FreeToIssue(w: WriteIndex): boolean;
begin
  for v: WriteIndex do
    if writeRing[v].live & writeRing[v].seq < writeRing[w].seq
       & TagOf(writeRing[v].line) = TagOf(writeRing[w].line) & !writeRing[v].observed then
      return false;
    endif;
  endfor;
  return true;
end;

function ParkedReady(w: WriteIndex): boolean;
var v: WriteIndex;
begin
  if !PARK_WAIT then return true; endif;
  if STICKY_READY then return writeRing[w].ready; endif;
  v := writeRing[w].waitFor;
  if !writeRing[v].live then return false; endif;
  return writeRing[v].observed;
end;

function MayIssueParked(w: WriteIndex): boolean;
begin
  if !writeRing[w].live then return false; endif;
  if writeRing[w].step != Parked then return false; endif;
  if !ParkedReady(w) then return false; endif;
  for v: WriteIndex do
    if writeRing[v].live & writeRing[v].seq < writeRing[w].seq then
      if writeRing[v].step = Parked & (!OLDEST_READY_FIRST | ParkedReady(v)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function AnyParkedMayIssue(): boolean;
begin
  for w: WriteIndex do
    if MayIssueParked(w) then return true; endif;
  endfor;
  return false;
end;

function ParkedCount(): 0..WRITE_DEPTH;
var count: 0..WRITE_DEPTH;
begin
  count := 0;
  for w: WriteIndex do
    if writeRing[w].live then
      if writeRing[w].step = Parked then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

-- lines enter the REQ queue in ring order, so its head is the oldest queued line
function HasReqHead(): boolean;
begin
  for w: WriteIndex do
    if writeRing[w].live then
      if writeRing[w].step = Queued then return true; endif;
    endif;
  endfor;
  return false;
end;

function ReqHead(): WriteIndex;
var chosen: WriteIndex;
var found: boolean;
begin
  found := false;
  for w: WriteIndex do
    if writeRing[w].live then
      if writeRing[w].step = Queued then
        if !found then
          chosen := w;
          found := true;
        elsif writeRing[w].seq < writeRing[chosen].seq then
          chosen := w;
        endif;
      endif;
    endif;
  endfor;
  return chosen;
end;

-- value of the latest write before seq to the line that was performed
function ExpectedValue(seq: Count; line: Line): Value;
var result: Value;
begin
  result := 0;
  for s: Seq do
    if s < seq & history[s].kind = WriteOp & history[s].line = line & !history[s].retried then
      result := s + 1;
    endif;
  endfor;
  return result;
end;

-- a write later in TLP order may pass the read, as PCIe lets posted requests pass
function WrittenLater(seq: Seq; line: Line; value: Value): boolean;
begin
  return value > seq + 1 & history[value-1].kind = WriteOp & history[value-1].line = line
         & !history[value-1].retried;
end;

function WrittenByAnyone(line: Line; value: Value): boolean;
begin
  if value = 0 then return true; endif;
  return history[value-1].kind = WriteOp & history[value-1].line = line
         & !history[value-1].retried;
end;

function FreeDbid(): boolean;
begin
  for d: Dbid do
    if !homeDbid[d].busy then return true; endif;
  endfor;
  return false;
end;

function Quiescent(): boolean;
begin
  if nextSeq != OPS | writeCount != 0 | readCount != 0 | pcrdInFlight != 0 then
    return false;
  endif;
  for w: WriteIndex do
    if homeWrite[w].pending | writeReq[w].valid | dbidResp[w].valid | comp[w].valid
       | compDbidResp[w].valid | writeRetry[w].valid then
      return false;
    endif;
  endfor;
  for r: ReadIndex do
    if homeRead[r].valid | readReq[r].valid | readRetry[r].valid
       | compData[r][0].valid | compData[r][1].valid then
      return false;
    endif;
  endfor;
  for d: Dbid do
    if homeDbid[d].busy | compAck[d].valid | writeData[d].valid then
      return false;
    endif;
  endfor;
  return true;
end;

procedure TakeDbid(w: WriteIndex);
var chosen: boolean;
begin
  chosen := false;
  for d: Dbid do
    if !chosen & !homeDbid[d].busy then
      chosen := true;
      homeDbid[d].busy := true;
      homeDbid[d].seq := homeWrite[w].seq;
      homeDbid[d].line := homeWrite[w].line;
      homeDbid[d].handed := false;
      homeDbid[d].dataIn := false;
      homeDbid[d].ackIn := false;
      homeWrite[w].hasDbid := true;
      homeWrite[w].dbid := d;
    endif;
  endfor;
end;

-- the requester TxnID is free at the home once DBID and Comp are both sent
procedure HandOver(w: WriteIndex);
begin
  if homeWrite[w].hasDbid & homeWrite[w].compSent then
    homeDbid[homeWrite[w].dbid].handed := true;
    undefine homeWrite[w];
    homeWrite[w].pending := false;
  endif;
end;

procedure IssueWrite(w: WriteIndex);
begin
  assert !writeReq[w].valid "write TxnID already on REQ";
  writeRing[w].step := Issued;
  undefine writeRing[w].waitFor;
  undefine writeRing[w].ready;
  writeReq[w].valid := true;
  writeReq[w].seq := writeRing[w].seq;
end;

-- Comp, CompDBIDResp or RetryAck on w sets the ready bit of every line parked on w
procedure SeenObserved(w: WriteIndex);
begin
  for v: WriteIndex do
    if writeRing[v].live then
      if writeRing[v].step = Parked then
        if writeRing[v].waitFor = w then writeRing[v].ready := true; endif;
      endif;
    endif;
  endfor;
end;

procedure Reset();
begin
  for s: Seq do
    history[s].kind := NoOp;
    undefine history[s].line;
    undefine history[s].retried;
  endfor;
  nextSeq := 0;
  retriesLeft := RETRIES;
  retryCount := 0;
  pcrdCount := 0;
  pcrdInFlight := 0;

  for w: WriteIndex do
    undefine writeRing[w];
    writeRing[w].live := false;
    undefine homeWrite[w];
    homeWrite[w].pending := false;
    undefine writeReq[w];
    writeReq[w].valid := false;
    undefine dbidResp[w];
    dbidResp[w].valid := false;
    undefine comp[w];
    comp[w].valid := false;
    undefine compDbidResp[w];
    compDbidResp[w].valid := false;
    undefine writeRetry[w];
    writeRetry[w].valid := false;
  endfor;
  writeHead := 0;
  writeTail := 0;
  writeCount := 0;
  ackPointer := 0;

  for r: ReadIndex do
    undefine readRing[r];
    readRing[r].live := false;
    undefine homeRead[r];
    homeRead[r].valid := false;
    undefine readReq[r];
    readReq[r].valid := false;
    undefine readRetry[r];
    readRetry[r].valid := false;
    for b: Beat do
      undefine compData[r][b];
      compData[r][b].valid := false;
    endfor;
  endfor;
  readHead := 0;
  readTail := 0;
  readCount := 0;

  for d: Dbid do
    undefine homeDbid[d];
    homeDbid[d].busy := false;
    undefine compAck[d];
    compAck[d].valid := false;
    undefine writeData[d];
    writeData[d].valid := false;
  endfor;

  for l: Line do
    undefine holder[l];
    holder[l].valid := false;
    memory[l] := 0;
  endfor;
end;

startstate "reset"
  Reset();
end;

-- TLP side

ruleset l: Line do
  rule "posted write line"
    nextSeq < OPS & writeCount < WRITE_DEPTH
  ==>
  begin
    history[nextSeq].kind := WriteOp;
    history[nextSeq].line := l;
    history[nextSeq].retried := false;
    writeRing[writeTail].live := true;
    writeRing[writeTail].seq := nextSeq;
    writeRing[writeTail].line := l;
    writeRing[writeTail].step := Queued;
    writeRing[writeTail].hasDbid := false;
    writeRing[writeTail].observed := false;
    writeRing[writeTail].retried := false;
    writeRing[writeTail].dataSent := false;
    writeRing[writeTail].ackSent := false;
    writeRing[writeTail].ackPassed := false;
    writeTail := NextWrite(writeTail);
    writeCount := writeCount + 1;
    nextSeq := nextSeq + 1;
  end;
end;

ruleset l: Line; relaxed: boolean do
  rule "non-posted read line"
    READS & nextSeq < OPS & readCount < READ_DEPTH
  ==>
  begin
    history[nextSeq].kind := ReadOp;
    history[nextSeq].line := l;
    history[nextSeq].retried := false;
    readRing[readTail].live := true;
    readRing[readTail].seq := nextSeq;
    readRing[readTail].line := l;
    readRing[readTail].relaxed := relaxed;
    readRing[readTail].issued := false;
    readRing[readTail].beatSeen[0] := false;
    readRing[readTail].beatSeen[1] := false;
    readRing[readTail].failed := false;
    readTail := NextRead(readTail);
    readCount := readCount + 1;
    nextSeq := nextSeq + 1;
  end;
end;

-- bridge, write issue

rule "park write line"
  SAME_LINE_HOLD & HasReqHead() & ParkedCount() < PARK_DEPTH & MustWait(ReqHead())
==>
var h: WriteIndex;
begin
  h := ReqHead();
  assert IssuedUnobservedOfTag(h) <= 1 "two issued unobserved writes of one tag";
  writeRing[h].step := Parked;
  writeRing[h].waitFor := Awaited(h);
  writeRing[h].ready := false;
end;

rule "issue WriteUnique from REQ queue"
  HasReqHead() & !AnyParkedMayIssue() & (!SAME_LINE_HOLD | !MustWait(ReqHead()))
==>
begin
  IssueWrite(ReqHead());
end;

ruleset w: WriteIndex do
  rule "issue parked WriteUnique"
    MayIssueParked(w)
  ==>
  begin
    IssueWrite(w);
  end;
end;

-- bridge, write responses

ruleset w: WriteIndex do
  rule "send NonCopyBackWrData"
    writeRing[w].live & writeRing[w].hasDbid & !writeRing[w].dataSent
  ==>
  var d: Dbid;
  begin
    d := writeRing[w].dbid;
    assert !writeData[d].valid "two data messages on one DBID";
    writeData[d].valid := true;
    writeData[d].seq := writeRing[w].seq;
    writeData[d].value := writeRing[w].seq + 1;
    writeRing[w].dataSent := true;
  end;

  rule "send CompAck"
    w = ackPointer & writeRing[w].live & !writeRing[w].ackSent
    & writeRing[w].observed & writeRing[w].dataSent
  ==>
  var d: Dbid;
  begin
    assert writeRing[w].hasDbid "CompAck without a granted DBID";
    assert OlderWritesObserved(writeRing[w].seq) "CompAck before an older write is observed";
    d := writeRing[w].dbid;
    assert !compAck[d].valid "two CompAcks on one DBID";
    compAck[d].valid := true;
    compAck[d].seq := writeRing[w].seq;
    writeRing[w].ackSent := true;
    writeRing[w].ackPassed := true;
    ackPointer := NextWrite(ackPointer);
  end;

  rule "skip CompAck of retried write"
    w = ackPointer & writeRing[w].live & writeRing[w].retried & !writeRing[w].ackPassed
  ==>
  begin
    writeRing[w].ackPassed := true;
    ackPointer := NextWrite(ackPointer);
  end;

  rule "receive DBIDResp"
    dbidResp[w].valid
  ==>
  begin
    if !(writeRing[w].live & writeRing[w].step = Issued & dbidResp[w].seq = writeRing[w].seq
         & !writeRing[w].hasDbid & !writeRing[w].retried) then
      error "unexpected DBIDResp";
    endif;
    writeRing[w].hasDbid := true;
    writeRing[w].dbid := dbidResp[w].dbid;
    undefine dbidResp[w];
    dbidResp[w].valid := false;
  end;

  rule "receive Comp"
    comp[w].valid
  ==>
  begin
    if !(writeRing[w].live & writeRing[w].step = Issued & comp[w].seq = writeRing[w].seq
         & !writeRing[w].observed) then
      error "unexpected Comp";
    endif;
    writeRing[w].observed := true;
    SeenObserved(w);
    undefine comp[w];
    comp[w].valid := false;
  end;

  rule "receive CompDBIDResp"
    compDbidResp[w].valid
  ==>
  begin
    if !(writeRing[w].live & writeRing[w].step = Issued & compDbidResp[w].seq = writeRing[w].seq
         & !writeRing[w].observed & !writeRing[w].hasDbid) then
      error "unexpected CompDBIDResp";
    endif;
    writeRing[w].observed := true;
    SeenObserved(w);
    writeRing[w].hasDbid := true;
    writeRing[w].dbid := compDbidResp[w].dbid;
    undefine compDbidResp[w];
    compDbidResp[w].valid := false;
  end;

  rule "receive RetryAck for write"
    writeRetry[w].valid
  ==>
  begin
    if !(writeRing[w].live & writeRing[w].step = Issued & writeRetry[w].seq = writeRing[w].seq
         & !writeRing[w].hasDbid & !writeRing[w].observed) then
      error "unexpected RetryAck for write";
    endif;
    -- observed, data sent and acknowledged in one step, with no CompAck and no data
    writeRing[w].retried := true;
    writeRing[w].observed := true;
    SeenObserved(w);
    writeRing[w].dataSent := true;
    writeRing[w].ackSent := true;
    history[writeRing[w].seq].retried := true;
    retryCount := retryCount + 1;
    undefine writeRetry[w];
    writeRetry[w].valid := false;
  end;
end;

rule "free write entry"
  writeCount > 0 & writeRing[writeHead].ackPassed & writeRing[writeHead].dataSent
==>
begin
  undefine writeRing[writeHead];
  writeRing[writeHead].live := false;
  writeHead := NextWrite(writeHead);
  writeCount := writeCount - 1;
end;

-- bridge, read lines

ruleset r: ReadIndex do
  rule "issue ReadOnce"
    readRing[r].live & !readRing[r].issued
    & (readRing[r].relaxed | OlderWritesObserved(readRing[r].seq))
  ==>
  begin
    assert !readReq[r].valid "read TxnID already on REQ";
    readRing[r].issued := true;
    readReq[r].valid := true;
    readReq[r].seq := readRing[r].seq;
  end;

  ruleset b: Beat do
    rule "receive CompData beat"
      compData[r][b].valid
    ==>
    begin
      if !(readRing[r].live & readRing[r].issued & compData[r][b].seq = readRing[r].seq
           & !readRing[r].beatSeen[b] & !readRing[r].failed) then
        error "unexpected CompData";
      endif;
      if readRing[r].beatSeen[1-b] then
        assert readRing[r].value = compData[r][b].value "beats of one line from different writes";
      endif;
      readRing[r].beatSeen[b] := true;
      readRing[r].value := compData[r][b].value;
      undefine compData[r][b];
      compData[r][b].valid := false;
    end;
  end;

  rule "receive RetryAck for read"
    readRetry[r].valid
  ==>
  begin
    if !(readRing[r].live & readRing[r].issued & readRetry[r].seq = readRing[r].seq
         & !readRing[r].beatSeen[0] & !readRing[r].beatSeen[1] & !readRing[r].failed) then
      error "unexpected RetryAck for read";
    endif;
    readRing[r].failed := true;
    history[readRing[r].seq].retried := true;
    retryCount := retryCount + 1;
    undefine readRetry[r];
    readRetry[r].valid := false;
  end;
end;

rule "send completion"
  readCount > 0 & readRing[readHead].live
  & (readRing[readHead].failed | readRing[readHead].beatSeen[0] & readRing[readHead].beatSeen[1])
==>
begin
  if !readRing[readHead].failed then
    if readRing[readHead].relaxed then
      assert WrittenByAnyone(readRing[readHead].line, readRing[readHead].value)
        "relaxed read returned data that no write wrote";
    else
      assert readRing[readHead].value = ExpectedValue(readRing[readHead].seq, readRing[readHead].line)
             | WrittenLater(readRing[readHead].seq, readRing[readHead].line, readRing[readHead].value)
        "ordered read missed the latest earlier write";
    endif;
  endif;
  undefine readRing[readHead];
  readRing[readHead].live := false;
  readHead := NextRead(readHead);
  readCount := readCount - 1;
end;

rule "receive PCrdGrant"
  pcrdInFlight > 0
==>
begin
  pcrdInFlight := pcrdInFlight - 1;
  pcrdCount := pcrdCount + 1;
end;

-- home, writes

ruleset w: WriteIndex do
  rule "home takes WriteUnique"
    writeReq[w].valid
  ==>
  begin
    if homeWrite[w].pending then
      error "write TxnID used by two live transactions";
    endif;
    homeWrite[w].pending := true;
    homeWrite[w].seq := writeReq[w].seq;
    homeWrite[w].line := writeRing[w].line;
    homeWrite[w].hasDbid := false;
    homeWrite[w].compSent := false;
    undefine writeReq[w];
    writeReq[w].valid := false;
  end;

  rule "home retries write"
    homeWrite[w].pending & !homeWrite[w].hasDbid & !homeWrite[w].compSent & retriesLeft > 0
  ==>
  begin
    retriesLeft := retriesLeft - 1;
    writeRetry[w].valid := true;
    writeRetry[w].seq := homeWrite[w].seq;
    pcrdInFlight := pcrdInFlight + 1;
    undefine homeWrite[w];
    homeWrite[w].pending := false;
  end;

  rule "home sends DBIDResp"
    homeWrite[w].pending & !homeWrite[w].hasDbid & FreeDbid()
  ==>
  begin
    TakeDbid(w);
    dbidResp[w].valid := true;
    dbidResp[w].seq := homeWrite[w].seq;
    dbidResp[w].dbid := homeWrite[w].dbid;
    HandOver(w);
  end;

  rule "home sends CompDBIDResp"
    homeWrite[w].pending & !homeWrite[w].hasDbid & !homeWrite[w].compSent
    & FreeDbid() & !holder[homeWrite[w].line].valid
  ==>
  begin
    TakeDbid(w);
    homeWrite[w].compSent := true;
    holder[homeWrite[w].line].valid := true;
    holder[homeWrite[w].line].seq := homeWrite[w].seq;
    compDbidResp[w].valid := true;
    compDbidResp[w].seq := homeWrite[w].seq;
    compDbidResp[w].dbid := homeWrite[w].dbid;
    HandOver(w);
  end;

  rule "home sends Comp"
    homeWrite[w].pending & !homeWrite[w].compSent & !holder[homeWrite[w].line].valid
  ==>
  begin
    homeWrite[w].compSent := true;
    holder[homeWrite[w].line].valid := true;
    holder[homeWrite[w].line].seq := homeWrite[w].seq;
    comp[w].valid := true;
    comp[w].seq := homeWrite[w].seq;
    HandOver(w);
  end;
end;

ruleset d: Dbid do
  rule "home takes NonCopyBackWrData"
    writeData[d].valid
  ==>
  begin
    if !(homeDbid[d].busy & homeDbid[d].seq = writeData[d].seq & !homeDbid[d].dataIn) then
      error "write data on a DBID that was not granted";
    endif;
    homeDbid[d].dataIn := true;
    homeDbid[d].value := writeData[d].value;
    undefine writeData[d];
    writeData[d].valid := false;
  end;

  rule "home takes CompAck"
    compAck[d].valid
  ==>
  begin
    if !(homeDbid[d].busy & homeDbid[d].seq = compAck[d].seq & !homeDbid[d].ackIn
         & homeDbid[d].handed) then
      error "CompAck that the home does not expect";
    endif;
    homeDbid[d].ackIn := true;
    undefine compAck[d];
    compAck[d].valid := false;
  end;

  -- the line is held from Comp until both data and CompAck are in
  rule "home performs write"
    homeDbid[d].busy & homeDbid[d].dataIn & homeDbid[d].ackIn
  ==>
  begin
    memory[homeDbid[d].line] := homeDbid[d].value;
    undefine holder[homeDbid[d].line];
    holder[homeDbid[d].line].valid := false;
    undefine homeDbid[d];
    homeDbid[d].busy := false;
  end;
end;

-- home, reads

ruleset r: ReadIndex do
  rule "home takes ReadOnce"
    readReq[r].valid
  ==>
  begin
    if homeRead[r].valid then
      error "read TxnID used by two live transactions";
    endif;
    homeRead[r].valid := true;
    homeRead[r].seq := readReq[r].seq;
    undefine readReq[r];
    readReq[r].valid := false;
  end;

  rule "home retries read"
    homeRead[r].valid & retriesLeft > 0
  ==>
  begin
    retriesLeft := retriesLeft - 1;
    readRetry[r].valid := true;
    readRetry[r].seq := homeRead[r].seq;
    pcrdInFlight := pcrdInFlight + 1;
    undefine homeRead[r];
    homeRead[r].valid := false;
  end;

  rule "home sends CompData"
    homeRead[r].valid & !holder[readRing[r].line].valid
  ==>
  begin
    for b: Beat do
      compData[r][b].valid := true;
      compData[r][b].seq := homeRead[r].seq;
      compData[r][b].value := memory[readRing[r].line];
    endfor;
    undefine homeRead[r];
    homeRead[r].valid := false;
  end;
end;

-- end of run

rule "restart"
  Quiescent()
==>
begin
  for l: Line do
    assert memory[l] = ExpectedValue(OPS, l) "memory does not hold the latest write";
  endfor;
  assert pcrdCount = retryCount "PCrdGrant count differs from RetryAck count";
  Reset();
end;

invariant "DBID held by one write at a time"
  forall v: WriteIndex do
    forall w: WriteIndex do
      v != w & writeRing[v].live & writeRing[w].live
      & writeRing[v].hasDbid & writeRing[w].hasDbid
      & !(writeRing[v].dataSent & writeRing[v].ackSent)
      & !(writeRing[w].dataSent & writeRing[w].ackSent)
      -> writeRing[v].dbid != writeRing[w].dbid
    end
  end;

invariant "bridge uses only granted DBIDs"
  forall w: WriteIndex do
    writeRing[w].live & writeRing[w].hasDbid & !(writeRing[w].dataSent & writeRing[w].ackSent)
    -> homeDbid[writeRing[w].dbid].busy & homeDbid[writeRing[w].dbid].seq = writeRing[w].seq
  end;

invariant "CompAcks in write order"
  forall d: Dbid do
    compAck[d].valid -> OlderWritesObserved(compAck[d].seq)
  end;

invariant "ordered read issued only after older writes are observed"
  forall r: ReadIndex do
    readRing[r].live & readRing[r].issued & !readRing[r].relaxed
    -> OlderWritesObserved(readRing[r].seq)
  end;

invariant "parked line waits for an older unobserved write of its tag"
  forall w: WriteIndex do
    writeRing[w].live & writeRing[w].step = Parked & !writeRing[w].ready
    -> writeRing[writeRing[w].waitFor].live
       & writeRing[writeRing[w].waitFor].seq < writeRing[w].seq
       & TagOf(writeRing[writeRing[w].waitFor].line) = TagOf(writeRing[w].line)
       & !writeRing[writeRing[w].waitFor].observed
  end;

invariant "parked line free to issue is held behind a waiting line"
  forall w: WriteIndex do
    writeRing[w].live & writeRing[w].step = Parked & FreeToIssue(w)
    -> AnyParkedMayIssue()
  end;
