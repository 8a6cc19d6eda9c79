-- Ordering protocol between sequencer, engine and stripe cache

const
  ENTRIES : 3;
  STRIPES : 2;
  BEATS : 2;
  COMMANDS : 4;
  CHANNEL_DEPTH : 2;
  NONE : ENTRIES;
  NO_COMMAND : COMMANDS;

  -- Each rule can be switched off to show the failure that it prevents.
  ALLOCATION_WITH_ALLOC : true;
  ENABLE_WITH_FETCH : true;
  END_AFTER_LAST_RESULT : true;
  FREE_AFTER_DONE : true;

type
  entry_t : 0..ENTRIES-1;
  pointer_t : 0..ENTRIES;
  stripe_t : 0..STRIPES-1;
  beat_t : 0..BEATS-1;
  beat_count_t : 0..BEATS;
  command_t : 0..COMMANDS-1;
  command_pointer_t : 0..COMMANDS;
  count_t : 0..COMMANDS;
  progress_t : 0..COMMANDS * BEATS;
  kind_t : enum { ALLOC, FETCH, DONE };
  command_state_t : enum { WAITING, SENT, ALLOCATED, FETCHED, COMPLETE };

  completion_t : record
    kind : kind_t;
    entry : entry_t;
    tag : command_t;
  end;

  beat_message_t : record
    entry : entry_t;
    beat : beat_t;
    value : count_t;
  end;

  fetch_message_t : record
    entry : entry_t;
    command : command_t;
  end;

  entry_record_t : record
    busy : boolean;
    live : boolean;
    stripe : stripe_t;
    command : command_t;
    predecessor : pointer_t;
    ready : boolean;
    fetched : boolean;
    last_beat : boolean;
    ended : boolean;
  end;

  top_entry_t : record
    data_phase : boolean;
    new_next : beat_count_t;
    old_next : beat_count_t;
    new_seen : array [beat_t] of boolean;
    old_seen : array [beat_t] of boolean;
    enabled : boolean;
    parity_next : beat_count_t;
  end;

var
  -- sequencer and its DMA
  issued : count_t;
  stripe_of : array [command_t] of stripe_t;
  command_state : array [command_t] of command_state_t;
  owner : array [entry_t] of command_pointer_t;
  entry_of : array [command_t] of entry_t;
  allocs_seen : count_t;
  new_progress : progress_t;
  old_progress : progress_t;

  -- channels
  commands : array [0..CHANNEL_DEPTH-1] of command_t;
  command_count : 0..CHANNEL_DEPTH;
  completions : array [0..CHANNEL_DEPTH-1] of completion_t;
  completion_count : 0..CHANNEL_DEPTH;
  new_data : array [0..CHANNEL_DEPTH-1] of beat_message_t;
  new_count : 0..CHANNEL_DEPTH;
  old_data : array [0..CHANNEL_DEPTH-1] of beat_message_t;
  old_count : 0..CHANNEL_DEPTH;
  fetches : array [0..ENTRIES-1] of fetch_message_t;
  fetch_count : 0..ENTRIES;
  parity : array [0..CHANNEL_DEPTH-1] of beat_message_t;
  parity_count : 0..CHANNEL_DEPTH;
  results : array [0..CHANNEL_DEPTH-1] of beat_message_t;
  result_count : 0..CHANNEL_DEPTH;
  allocations : array [0..ENTRIES-1] of entry_t;
  allocation_count : 0..ENTRIES;
  enables : array [0..ENTRIES-1] of entry_t;
  enable_count : 0..ENTRIES;

  -- engine: scoreboard and top
  table : array [entry_t] of entry_record_t;
  done_queue : array [0..ENTRIES-1] of entry_t;
  done_count : 0..ENTRIES;
  top : array [entry_t] of top_entry_t;

  -- stripe cache
  stored : array [stripe_t] of array [beat_t] of count_t;
  serving : array [entry_t] of command_pointer_t;
  served_beats : array [entry_t] of beat_count_t;
  written_beats : array [entry_t] of beat_count_t;

function rank(command : command_t) : count_t;
var
  earlier : count_t;
begin
  earlier := 0;
  for other : command_t do
    if other < command & stripe_of[other] = stripe_of[command] then
      earlier := earlier + 1;
    end;
  end;
  return earlier;
end;

function updates_to(stripe : stripe_t) : count_t;
var
  total : count_t;
begin
  total := 0;
  for command : command_t do
    if command < issued & stripe_of[command] = stripe then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure send_completion(kind : kind_t; entry : entry_t; tag : command_t);
begin
  assert completion_count < CHANNEL_DEPTH "completion sent with a credit";
  completions[completion_count].kind := kind;
  completions[completion_count].entry := entry;
  completions[completion_count].tag := tag;
  completion_count := completion_count + 1;
end;

procedure open_data_phase(entry : entry_t);
begin
  top[entry].data_phase := true;
  top[entry].new_next := 0;
  top[entry].old_next := 0;
  for beat : beat_t do
    top[entry].new_seen[beat] := false;
    top[entry].old_seen[beat] := false;
  end;
end;

procedure enable_parity(entry : entry_t);
begin
  top[entry].enabled := true;
  top[entry].parity_next := 0;
end;

procedure free_entry(entry : entry_t);
begin
  table[entry].busy := false;
  table[entry].live := false;
  undefine table[entry].stripe;
  undefine table[entry].command;
  undefine table[entry].predecessor;
  undefine table[entry].ready;
  undefine table[entry].fetched;
  undefine table[entry].last_beat;
  undefine table[entry].ended;
end;

startstate
begin
  issued := 0;
  undefine stripe_of;
  undefine entry_of;
  for command : command_t do
    command_state[command] := WAITING;
  end;
  for entry : entry_t do
    owner[entry] := NO_COMMAND;
    free_entry(entry);
    top[entry].data_phase := false;
    undefine top[entry].new_next;
    undefine top[entry].old_next;
    undefine top[entry].new_seen;
    undefine top[entry].old_seen;
    top[entry].enabled := false;
    undefine top[entry].parity_next;
    serving[entry] := NO_COMMAND;
    undefine served_beats[entry];
    undefine written_beats[entry];
  end;
  allocs_seen := 0;
  new_progress := 0;
  old_progress := 0;
  undefine commands;
  command_count := 0;
  undefine completions;
  completion_count := 0;
  undefine new_data;
  new_count := 0;
  undefine old_data;
  old_count := 0;
  undefine fetches;
  fetch_count := 0;
  undefine parity;
  parity_count := 0;
  undefine results;
  result_count := 0;
  undefine allocations;
  allocation_count := 0;
  undefine enables;
  enable_count := 0;
  undefine done_queue;
  done_count := 0;
  for stripe : stripe_t do
    for beat : beat_t do
      stored[stripe][beat] := 0;
    end;
  end;
end;

-- sequencer: send an UPDATE to either stripe
ruleset stripe : stripe_t do
rule "sequencer sends UPDATE"
  issued < COMMANDS & command_count < CHANNEL_DEPTH
==>
begin
  stripe_of[issued] := stripe;
  command_state[issued] := SENT;
  commands[command_count] := issued;
  command_count := command_count + 1;
  issued := issued + 1;
end;
end;

-- DMA: send the next new or old beat, whole entries in ALLOC order
rule "DMA sends new beat"
  new_progress < COMMANDS * BEATS & new_count < CHANNEL_DEPTH
  & command_state[new_progress / BEATS] = ALLOCATED
==>
var
  command : command_t;
begin
  command := new_progress / BEATS;
  new_data[new_count].entry := entry_of[command];
  new_data[new_count].beat := new_progress % BEATS;
  new_data[new_count].value := 0;
  new_count := new_count + 1;
  new_progress := new_progress + 1;
end;

rule "DMA sends old beat"
  old_progress < COMMANDS * BEATS & old_count < CHANNEL_DEPTH
  & command_state[old_progress / BEATS] = ALLOCATED
==>
var
  command : command_t;
begin
  command := old_progress / BEATS;
  old_data[old_count].entry := entry_of[command];
  old_data[old_count].beat := old_progress % BEATS;
  old_data[old_count].value := 0;
  old_count := old_count + 1;
  old_progress := old_progress + 1;
end;

-- sequencer: take the completion at the head of cpl_
rule "sequencer takes completion"
  completion_count > 0
==>
var
  message : completion_t;
  entry : entry_t;
  command : command_t;
begin
  message := completions[0];
  for slot : 0..CHANNEL_DEPTH-2 do
    if slot + 1 < completion_count then
      completions[slot] := completions[slot + 1];
    else
      undefine completions[slot];
    end;
  end;
  undefine completions[CHANNEL_DEPTH - 1];
  completion_count := completion_count - 1;
  entry := message.entry;
  command := message.tag;

  switch message.kind
  case ALLOC:
    assert command = allocs_seen "ALLOC answers the oldest unanswered UPDATE";
    assert command_state[command] = SENT "ALLOC answers an UPDATE that was sent";
    assert owner[entry] = NO_COMMAND "ALLOC names an entry that the sequencer holds free";
    owner[entry] := command;
    entry_of[command] := entry;
    command_state[command] := ALLOCATED;
    allocs_seen := allocs_seen + 1;
  case FETCH:
    assert owner[entry] != NO_COMMAND "FETCH names an allocated entry";
    command := owner[entry];
    assert command_state[command] = ALLOCATED "FETCH follows ALLOC";
    assert new_progress >= (command + 1) * BEATS & old_progress >= (command + 1) * BEATS
      "FETCH follows the whole delta";
    command_state[command] := FETCHED;
    assert fetch_count < ENTRIES "one fetch per entry in flight";
    fetches[fetch_count].entry := entry;
    fetches[fetch_count].command := command;
    fetch_count := fetch_count + 1;
  case DONE:
    assert owner[entry] = command "DONE carries the tag of the entry's own UPDATE";
    assert command_state[command] = FETCHED "DONE follows FETCH";
    assert serving[entry] = NO_COMMAND "DONE follows every P'/Q' beat of the entry";
    for other : command_t do
      if other < command & stripe_of[other] = stripe_of[command] then
        assert command_state[other] = COMPLETE "DONE in UPDATE order per stripe";
      end;
    end;
    command_state[command] := COMPLETE;
    owner[entry] := NO_COMMAND;
    undefine entry_of[command];
  end;
end;

-- stripe cache: take a fetch and send old P and Q beats in order
rule "cache takes fetch"
  fetch_count > 0
==>
var
  message : fetch_message_t;
begin
  message := fetches[0];
  for slot : 0..ENTRIES-2 do
    if slot + 1 < fetch_count then
      fetches[slot] := fetches[slot + 1];
    else
      undefine fetches[slot];
    end;
  end;
  undefine fetches[ENTRIES - 1];
  fetch_count := fetch_count - 1;
  assert serving[message.entry] = NO_COMMAND "a fetch names an entry that the cache is not serving";
  serving[message.entry] := message.command;
  served_beats[message.entry] := 0;
  written_beats[message.entry] := 0;
end;

ruleset entry : entry_t do
rule "cache sends parity beat"
  serving[entry] != NO_COMMAND & served_beats[entry] < BEATS & parity_count < CHANNEL_DEPTH
==>
var
  command : command_t;
  beat : beat_t;
begin
  command := serving[entry];
  beat := served_beats[entry];
  assert stored[stripe_of[command]][beat] = rank(command)
    "old P and Q hold every earlier update of the stripe";
  parity[parity_count].entry := entry;
  parity[parity_count].beat := beat;
  parity[parity_count].value := stored[stripe_of[command]][beat];
  parity_count := parity_count + 1;
  served_beats[entry] := served_beats[entry] + 1;
end;
end;

-- engine: the decoder and scoreboard take an UPDATE
ruleset entry : entry_t do
rule "scoreboard allocates"
  command_count > 0 & !table[entry].busy & completion_count < CHANNEL_DEPTH
==>
var
  command : command_t;
  tail : pointer_t;
begin
  command := commands[0];
  for slot : 0..CHANNEL_DEPTH-2 do
    if slot + 1 < command_count then
      commands[slot] := commands[slot + 1];
    else
      undefine commands[slot];
    end;
  end;
  undefine commands[CHANNEL_DEPTH - 1];
  command_count := command_count - 1;

  tail := NONE;
  for other : entry_t do
    if table[other].live & table[other].stripe = stripe_of[command] then
      if tail = NONE | table[tail].command < table[other].command then
        tail := other;
      end;
    end;
  end;

  table[entry].busy := true;
  table[entry].live := true;
  table[entry].stripe := stripe_of[command];
  table[entry].command := command;
  table[entry].predecessor := tail;
  table[entry].ready := false;
  table[entry].fetched := false;
  table[entry].last_beat := false;
  table[entry].ended := false;
  send_completion(ALLOC, entry, command);
  if ALLOCATION_WITH_ALLOC then
    open_data_phase(entry);
  else
    allocations[allocation_count] := entry;
    allocation_count := allocation_count + 1;
  end;
end;
end;

rule "top takes allocation link"
  allocation_count > 0
==>
begin
  open_data_phase(allocations[0]);
  for slot : 0..ENTRIES-2 do
    if slot + 1 < allocation_count then
      allocations[slot] := allocations[slot + 1];
    else
      undefine allocations[slot];
    end;
  end;
  undefine allocations[ENTRIES - 1];
  allocation_count := allocation_count - 1;
end;

-- engine: the top checks and merges data beats into the bank
rule "top takes new beat"
  new_count > 0
==>
var
  message : beat_message_t;
begin
  message := new_data[0];
  for slot : 0..CHANNEL_DEPTH-2 do
    if slot + 1 < new_count then
      new_data[slot] := new_data[slot + 1];
    else
      undefine new_data[slot];
    end;
  end;
  undefine new_data[CHANNEL_DEPTH - 1];
  new_count := new_count - 1;
  assert top[message.entry].data_phase "a data beat's entry is in its data phase";
  assert top[message.entry].new_next = message.beat "new beats of an entry arrive in order";
  assert !top[message.entry].new_seen[message.beat] "a new beat arrives once";
  top[message.entry].new_seen[message.beat] := true;
  top[message.entry].new_next := top[message.entry].new_next + 1;
end;

rule "top takes old beat"
  old_count > 0
==>
var
  message : beat_message_t;
begin
  message := old_data[0];
  for slot : 0..CHANNEL_DEPTH-2 do
    if slot + 1 < old_count then
      old_data[slot] := old_data[slot + 1];
    else
      undefine old_data[slot];
    end;
  end;
  undefine old_data[CHANNEL_DEPTH - 1];
  old_count := old_count - 1;
  assert top[message.entry].data_phase "a data beat's entry is in its data phase";
  assert top[message.entry].old_next = message.beat "old beats of an entry arrive in order";
  assert !top[message.entry].old_seen[message.beat] "an old beat arrives once";
  top[message.entry].old_seen[message.beat] := true;
  top[message.entry].old_next := top[message.entry].old_next + 1;
end;

-- engine: the bank reports the delta ready
ruleset entry : entry_t do
rule "bank reports delta ready"
  top[entry].data_phase & top[entry].new_next = BEATS & top[entry].old_next = BEATS
==>
begin
  assert table[entry].busy & !table[entry].ready "delta ready names an allocated entry";
  top[entry].data_phase := false;
  undefine top[entry].new_next;
  undefine top[entry].old_next;
  undefine top[entry].new_seen;
  undefine top[entry].old_seen;
  table[entry].ready := true;
end;
end;

-- engine: the scoreboard sends FETCH
ruleset entry : entry_t do
rule "scoreboard sends FETCH"
  table[entry].busy & table[entry].ready & !table[entry].fetched
  & table[entry].predecessor = NONE & completion_count < CHANNEL_DEPTH
==>
begin
  table[entry].fetched := true;
  send_completion(FETCH, entry, table[entry].command);
  if ENABLE_WITH_FETCH then
    enable_parity(entry);
  else
    enables[enable_count] := entry;
    enable_count := enable_count + 1;
  end;
end;
end;

rule "top takes parity enable"
  enable_count > 0
==>
begin
  enable_parity(enables[0]);
  for slot : 0..ENTRIES-2 do
    if slot + 1 < enable_count then
      enables[slot] := enables[slot + 1];
    else
      undefine enables[slot];
    end;
  end;
  undefine enables[ENTRIES - 1];
  enable_count := enable_count - 1;
end;

-- engine: the top accepts the head parity beat, which leaves later as P'/Q'
rule "top accepts parity beat"
  parity_count > 0 & result_count < CHANNEL_DEPTH
==>
var
  message : beat_message_t;
  entry : entry_t;
begin
  message := parity[0];
  for slot : 0..CHANNEL_DEPTH-2 do
    if slot + 1 < parity_count then
      parity[slot] := parity[slot + 1];
    else
      undefine parity[slot];
    end;
  end;
  undefine parity[CHANNEL_DEPTH - 1];
  parity_count := parity_count - 1;
  entry := message.entry;
  assert top[entry].enabled "a parity beat's entry is enabled";
  assert top[entry].parity_next = message.beat "parity beats of an entry arrive in order";
  assert table[entry].ready "parity meets a complete delta";
  results[result_count].entry := entry;
  results[result_count].beat := message.beat;
  results[result_count].value := message.value + 1;
  result_count := result_count + 1;
  top[entry].parity_next := top[entry].parity_next + 1;
  if message.beat = BEATS - 1 then
    top[entry].enabled := false;
    undefine top[entry].parity_next;
    table[entry].last_beat := true;
  end;
end;

-- P'/Q' on pqo_: the cache writes a beat in the cycle that it is on the port
rule "P'/Q' beat leaves"
  result_count > 0
==>
var
  message : beat_message_t;
  command : command_t;
begin
  message := results[0];
  for slot : 0..CHANNEL_DEPTH-2 do
    if slot + 1 < result_count then
      results[slot] := results[slot + 1];
    else
      undefine results[slot];
    end;
  end;
  undefine results[CHANNEL_DEPTH - 1];
  result_count := result_count - 1;
  assert serving[message.entry] != NO_COMMAND "P'/Q' names an entry that the cache is serving";
  command := serving[message.entry];
  assert written_beats[message.entry] = message.beat "P'/Q' beats of an entry arrive in order";
  assert message.value = stored[stripe_of[command]][message.beat] + 1
    "P'/Q' applies one delta to the parity that is stored";
  stored[stripe_of[command]][message.beat] := message.value;
  written_beats[message.entry] := written_beats[message.entry] + 1;
  if written_beats[message.entry] = BEATS then
    serving[message.entry] := NO_COMMAND;
    undefine served_beats[message.entry];
    undefine written_beats[message.entry];
  end;
end;

-- engine: the entry ends a fixed count after its last parity beat
ruleset entry : entry_t do
rule "scoreboard ends entry"
  table[entry].busy & table[entry].last_beat & !table[entry].ended
  & (!END_AFTER_LAST_RESULT | forall slot : 0..CHANNEL_DEPTH-1 do
       slot >= result_count | results[slot].entry != entry end)
==>
begin
  table[entry].ended := true;
  table[entry].live := false;
  for other : entry_t do
    if table[other].busy & table[other].predecessor = entry then
      table[other].predecessor := NONE;
    end;
  end;
  done_queue[done_count] := entry;
  done_count := done_count + 1;
  if !FREE_AFTER_DONE then
    table[entry].busy := false;
  end;
end;
end;

-- engine: DONE in the order that entries ended
rule "scoreboard sends DONE"
  done_count > 0 & completion_count < CHANNEL_DEPTH
==>
var
  entry : entry_t;
begin
  entry := done_queue[0];
  for slot : 0..ENTRIES-2 do
    if slot + 1 < done_count then
      done_queue[slot] := done_queue[slot + 1];
    else
      undefine done_queue[slot];
    end;
  end;
  undefine done_queue[ENTRIES - 1];
  done_count := done_count - 1;
  send_completion(DONE, entry, table[entry].command);
  if FREE_AFTER_DONE then
    free_entry(entry);
  end;
end;

-- every UPDATE has completed
rule "finished"
  forall command : command_t do command_state[command] = COMPLETE end
==>
begin
end;

invariant "an entry serves one UPDATE at a time"
  forall entry : entry_t do
    forall other : entry_t do
      (entry != other & owner[entry] != NO_COMMAND) -> owner[entry] != owner[other]
    end
  end;

invariant "every UPDATE is applied exactly once"
  (forall command : command_t do command_state[command] = COMPLETE end)
  -> forall stripe : stripe_t do
       forall beat : beat_t do stored[stripe][beat] = updates_to(stripe) end
     end;

cover "a FETCH waits behind an earlier UPDATE of the stripe"
  exists entry : entry_t do table[entry].busy & table[entry].ready & table[entry].predecessor != NONE end;

cover "two UPDATEs of one stripe are in flight"
  exists entry : entry_t do exists other : entry_t do
    entry != other & table[entry].live & table[other].live & table[entry].stripe = table[other].stripe
  end end;
