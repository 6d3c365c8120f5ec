module dmem_arbiter_bank (
  input  logic       block,
  input  logic       replay_request,
  input  logic       replay_clear,
  input  logic       replay_older,
  input  logic       read_request,
  input  logic       read_aged,
  input  logic       read_clear,
  input  logic       read_older,
  input  logic       read_first_block,
  input  logic [2:0] slot_request,
  input  logic [2:0] slot_may,
  input  logic       queue_may,
  input  logic       write_request,
  input  logic       write_may,
  output logic       grant_replay,
  output logic       grant_read,
  output logic [2:0] grant_slot,
  output logic       grant_queue,
  output logic       grant_write
);

  // candidates
  logic       replay_go;
  logic       replay_drain;
  logic       aged_go;
  logic       aged_drain;
  logic [2:0] slot_go;
  logic       write_go;
  logic       read_go;

  assign replay_go = replay_request & replay_clear;
  assign replay_drain = replay_request & replay_older & queue_may;
  assign aged_go = read_request & read_aged & read_clear;
  assign aged_drain = read_request & read_aged & read_older & queue_may;
  assign slot_go = slot_request & slot_may;
  assign write_go = write_request & write_may;
  assign read_go = read_request & ~read_aged & read_clear & ~read_first_block;

  // fixed priority
  // the aged read comes before the replay head, since a stream of slot loads to one bank can keep a
  // replay head there in every cycle; a read ages at most once in nine cycles, so the head waits little
  logic taken_aged;
  logic taken_replay;
  logic taken_slot0;
  logic taken_slot1;
  logic taken_slots;
  logic taken_queue;
  logic taken_write;

  assign taken_aged = block | aged_go | aged_drain;
  assign taken_replay = taken_aged | replay_go | replay_drain;
  assign taken_slot0 = taken_replay | slot_go[0];
  assign taken_slot1 = taken_slot0 | slot_go[1];
  assign taken_slots = taken_slot1 | slot_go[2];
  assign taken_queue = taken_slots | queue_may;
  assign taken_write = taken_queue | write_go;

  assign grant_replay = ~taken_aged & replay_go;
  assign grant_slot[0] = ~taken_replay & slot_go[0];
  assign grant_slot[1] = ~taken_slot0 & slot_go[1];
  assign grant_slot[2] = ~taken_slot1 & slot_go[2];
  assign grant_write = ~taken_queue & write_go;
  assign grant_read = (~block & aged_go) | (~taken_write & read_go);
  assign grant_queue = (~block & aged_drain) | (~taken_aged & replay_drain) | (~taken_slots & queue_may);

endmodule
