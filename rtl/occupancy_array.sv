// Way occupancy of the 512 wheel slots, one flop per way. Each row works out its
// own lowest free way, so a set needs only the decoded slot and lands at the same
// edge, and the next allocation to that slot already sees it. The allocation and
// scan ports read a mask by ANDing each row with its one-hot select and ORing the
// rows, first within each group of 32 slots and then across the groups. A group
// is clocked only while one of its slots changes.
module occupancy_array
  import timer_pkg::*;
#(
  parameter int WHEEL_BANKS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [SLOT_W-1:0] oc_alloc_slot,
  output logic [1:0]        oc_alloc_way,
  output logic              oc_alloc_full,
  input  logic              oc_alloc_set,
  input  logic              oc_clr_a_valid,
  input  logic [SLOT_W-1:0] oc_clr_a_slot,
  input  logic [1:0]        oc_clr_a_way,
  input  logic              oc_clr_s_valid,
  input  logic [SLOT_W-1:0] oc_clr_s_slot,
  input  logic [1:0]        oc_clr_s_way,
  input  logic [SLOT_W-1:0] oc_scan_slot,
  output logic [3:0]        oc_scan_mask
);

  localparam int WAYS = WHEEL_BANKS / 4;
  localparam int SLOTS = 1 << SLOT_W;
  localparam int GROUP_W = 5;
  localparam int GROUP_SLOTS = 1 << GROUP_W;
  localparam int GROUPS = SLOTS >> GROUP_W;

  // A group's masks are held way by way, one bit per member slot, so the next
  // state and the reads work on whole words. This keeps the simulation cheap, and
  // every flop still sees the logic of a row-by-row description.
  typedef logic [WAYS-1:0][GROUP_SLOTS-1:0] group_ways_t;

  logic [GROUPS-1:0][WAYS-1:0][GROUP_SLOTS-1:0] slot_taken;
  logic [WAYS-1:0][GROUPS-1:0]                  alloc_group_mask;
  logic [WAYS-1:0][GROUPS-1:0]                  scan_group_mask;
  logic [WAYS-1:0]                              alloc_mask;
  logic [WAYS-1:0]                              alloc_free_way;
  logic [WAYS-1:0]                              scan_mask;
  logic [WAYS-1:0]                              clear_a_way;
  logic [WAYS-1:0]                              clear_s_way;
  logic [GROUP_SLOTS-1:0]                       alloc_member;
  logic [GROUP_SLOTS-1:0]                       scan_member;
  logic [GROUP_SLOTS-1:0]                       clear_a_member;
  logic [GROUP_SLOTS-1:0]                       clear_s_member;
  logic [GROUPS-1:0]                            alloc_group;
  logic [GROUPS-1:0]                            scan_group;
  logic [GROUPS-1:0]                            set_group;
  logic [GROUPS-1:0]                            clear_a_group;
  logic [GROUPS-1:0]                            clear_s_group;
  logic [GROUPS-1:0]                            group_enable;

  // Lowest free way as a one-hot vector, zero for a full mask
  function automatic logic [WAYS-1:0] lowest_free(input logic [WAYS-1:0] mask);
    logic [WAYS-1:0] free_way;
    logic            lower_taken;
    lower_taken = 1'b1;
    for (int way = 0; way < WAYS; way++) begin
      free_way[way] = lower_taken && !mask[way];
      lower_taken = lower_taken && mask[way];
    end
    return free_way;
  endfunction

  // Lowest free way of every member slot at once
  function automatic group_ways_t lowest_free_rows(input group_ways_t taken);
    group_ways_t            free_way;
    logic [GROUP_SLOTS-1:0] lower_taken;
    lower_taken = '1;
    for (int way = 0; way < WAYS; way++) begin
      free_way[way] = lower_taken & ~taken[way];
      lower_taken = lower_taken & taken[way];
    end
    return free_way;
  endfunction

  // Group, member and way decodes
  function automatic logic [GROUPS-1:0] decode_group(input logic valid,
                                                     input logic [SLOT_W-GROUP_W-1:0] group);
    logic [GROUPS-1:0] hit;
    hit = '0;
    hit[group] = valid;
    return hit;
  endfunction

  function automatic logic [GROUP_SLOTS-1:0] decode_member(input logic [GROUP_W-1:0] member);
    logic [GROUP_SLOTS-1:0] hit;
    hit = '0;
    hit[member] = 1'b1;
    return hit;
  endfunction

  function automatic logic [WAYS-1:0] decode_way(input logic [1:0] way);
    logic [WAYS-1:0] hit;
    for (int index = 0; index < WAYS; index++) begin
      hit[index] = way == 2'(index);
    end
    return hit;
  endfunction

  // Next masks of one group. The set takes the lowest way that is free before
  // this edge's clears, the same way that oc_alloc_way reports. A set on a full
  // slot changes nothing, so the commit need not wait for oc_alloc_full.
  function automatic group_ways_t next_taken(input group_ways_t            taken,
                                             input logic                   set_hit,
                                             input logic [GROUP_SLOTS-1:0] set_member,
                                             input logic                   clear_a_hit,
                                             input logic [GROUP_SLOTS-1:0] clear_a_rows,
                                             input logic [WAYS-1:0]        clear_a_ways,
                                             input logic                   clear_s_hit,
                                             input logic [GROUP_SLOTS-1:0] clear_s_rows,
                                             input logic [WAYS-1:0]        clear_s_ways);
    group_ways_t            free_way;
    group_ways_t            next;
    logic [GROUP_SLOTS-1:0] set_rows;
    logic [GROUP_SLOTS-1:0] clear_rows;
    free_way = lowest_free_rows(taken);
    set_rows = set_member & {GROUP_SLOTS{set_hit}};
    for (int way = 0; way < WAYS; way++) begin
      clear_rows = (clear_a_rows & {GROUP_SLOTS{clear_a_hit && clear_a_ways[way]}})
                   | (clear_s_rows & {GROUP_SLOTS{clear_s_hit && clear_s_ways[way]}});
      next[way] = (taken[way] & ~clear_rows) | (free_way[way] & set_rows);
    end
    return next;
  endfunction

  // One slot's mask out of the whole array, for the assertion only
  function automatic logic [WAYS-1:0] slot_mask(input logic [GROUPS-1:0][WAYS-1:0][GROUP_SLOTS-1:0] taken,
                                                input logic [SLOT_W-1:0] slot);
    logic [WAYS-1:0] mask;
    for (int way = 0; way < WAYS; way++) begin
      mask[way] = taken[slot[SLOT_W-1:GROUP_W]][way][slot[GROUP_W-1:0]];
    end
    return mask;
  endfunction

  // Read selects
  assign alloc_group = decode_group(1'b1, oc_alloc_slot[SLOT_W-1:GROUP_W]);
  assign alloc_member = decode_member(oc_alloc_slot[GROUP_W-1:0]);
  assign scan_group = decode_group(1'b1, oc_scan_slot[SLOT_W-1:GROUP_W]);
  assign scan_member = decode_member(oc_scan_slot[GROUP_W-1:0]);

  // Allocation read
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      alloc_mask[way] = |(alloc_group_mask[way] & alloc_group);
    end
  end

  assign alloc_free_way = lowest_free(alloc_mask);
  assign oc_alloc_full = &alloc_mask;

  always_comb begin
    oc_alloc_way = 2'b00;
    for (int way = 0; way < WAYS; way++) begin
      oc_alloc_way = oc_alloc_way | (alloc_free_way[way] ? 2'(way) : 2'b00);
    end
  end

  // Scan read
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      scan_mask[way] = |(scan_group_mask[way] & scan_group);
    end
  end

  assign oc_scan_mask = 4'(scan_mask);

  // Write selects. Reset clears every way through the clear-A terms, which saves
  // a reset gate on each of the flops, and it also opens every group clock.
  assign set_group = decode_group(oc_alloc_set && rst_n, oc_alloc_slot[SLOT_W-1:GROUP_W]);
  assign clear_a_group = decode_group(oc_clr_a_valid, oc_clr_a_slot[SLOT_W-1:GROUP_W])
                         | {GROUPS{!rst_n}};
  assign clear_a_member = decode_member(oc_clr_a_slot[GROUP_W-1:0]) | {GROUP_SLOTS{!rst_n}};
  assign clear_a_way = decode_way(oc_clr_a_way) | {WAYS{!rst_n}};
  assign clear_s_group = decode_group(oc_clr_s_valid, oc_clr_s_slot[SLOT_W-1:GROUP_W]);
  assign clear_s_member = decode_member(oc_clr_s_slot[GROUP_W-1:0]);
  assign clear_s_way = decode_way(oc_clr_s_way);

  // Group clock enables
  assign group_enable = set_group | clear_a_group | clear_s_group;

  // Row groups
  for (genvar group = 0; group < GROUPS; group++) begin : row_group
    logic        group_clk;
    group_ways_t group_taken;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    // The next state is worked out here rather than in a combinational block, so
    // a simulator evaluates it only for the groups whose clock runs.
    always_ff @(posedge group_clk) begin
      group_taken <= next_taken(group_taken,
                                set_group[group],
                                alloc_member,
                                clear_a_group[group],
                                clear_a_member,
                                clear_a_way,
                                clear_s_group[group],
                                clear_s_member,
                                clear_s_way);
    end

    assign slot_taken[group] = group_taken;

    // Group reads
    for (genvar way = 0; way < WAYS; way++) begin : way_read
      assign alloc_group_mask[way][group] = |(group_taken[way] & alloc_member);
      assign scan_group_mask[way][group] = |(group_taken[way] & scan_member);
    end
  end

  // A clear always frees a taken way
  always_ff @(posedge clk) begin
    if (rst_n && oc_clr_a_valid) begin
      assert ((slot_mask(slot_taken, oc_clr_a_slot) & clear_a_way) != '0);
    end
    if (rst_n && oc_clr_s_valid) begin
      assert ((slot_mask(slot_taken, oc_clr_s_slot) & clear_s_way) != '0);
    end
  end

endmodule
