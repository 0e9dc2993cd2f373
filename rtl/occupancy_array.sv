// Way occupancy of the 512 wheel slots, one flop per way. Each row works out its
// own lowest free way, so a set needs only the decoded slot and lands at the same
// edge, and the next allocation to that slot already sees it. The allocation and
// scan ports read a mask by ANDing each row with its one-hot select and ORing the
// rows in a balanced tree. Rows are clocked in groups of 32 slots that run only
// while one of their slots changes.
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

  logic [SLOTS-1:0][WAYS-1:0] slot_mask;
  logic [SLOTS-1:0][WAYS-1:0] slot_set;
  logic [SLOTS-1:0][WAYS-1:0] slot_keep;
  logic [SLOTS-1:0][WAYS-1:0] slot_next;
  logic [WAYS-1:0]            alloc_mask;
  logic [WAYS-1:0]            alloc_free_way;
  logic [WAYS-1:0]            clear_a_way;
  logic [WAYS-1:0]            clear_s_way;
  logic [SLOTS-1:0]           alloc_row;
  logic [SLOTS-1:0]           scan_row;
  logic [SLOTS-1:0]           set_row;
  logic [SLOTS-1:0]           clear_a_row;
  logic [SLOTS-1:0]           clear_s_row;
  logic [GROUPS-1:0]          set_group;
  logic [GROUPS-1:0]          clear_a_group;
  logic [GROUPS-1:0]          clear_s_group;
  logic [GROUPS-1:0]          group_enable;

  // Row select, then a balanced OR tree
  function automatic logic [WAYS-1:0] read_mask(input logic [SLOTS-1:0][WAYS-1:0] masks,
                                                input logic [SLOTS-1:0] row);
    logic [SLOTS-1:0][WAYS-1:0] level;
    for (int index = 0; index < SLOTS; index++) begin
      level[index] = masks[index] & {WAYS{row[index]}};
    end
    for (int k = 0; k < SLOT_W; k++) begin
      for (int node = 0; node < (SLOTS >> (k + 1)); node++) begin
        level[node] = level[2 * node] | level[2 * node + 1];
      end
    end
    return level[0];
  endfunction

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

  // Group and member decodes, combined per row
  function automatic logic [GROUPS-1:0] decode_group(input logic valid,
                                                     input logic [SLOT_W-GROUP_W-1:0] group);
    logic [GROUPS-1:0] hit;
    hit = '0;
    hit[group] = valid;
    return hit;
  endfunction

  function automatic logic [SLOTS-1:0] decode_row(input logic valid,
                                                  input logic [SLOT_W-1:0] slot,
                                                  input logic all_rows);
    logic [GROUPS-1:0]      group_hit;
    logic [GROUP_SLOTS-1:0] member_hit;
    logic [SLOTS-1:0]       hit;
    group_hit = decode_group(valid, slot[SLOT_W-1:GROUP_W]) | {GROUPS{all_rows}};
    member_hit = '0;
    member_hit[slot[GROUP_W-1:0]] = 1'b1;
    member_hit = member_hit | {GROUP_SLOTS{all_rows}};
    for (int row = 0; row < SLOTS; row++) begin
      hit[row] = group_hit[row >> GROUP_W] && member_hit[row % GROUP_SLOTS];
    end
    return hit;
  endfunction

  function automatic logic [WAYS-1:0] decode_way(input logic valid, input logic [1:0] way);
    logic [WAYS-1:0] hit;
    for (int index = 0; index < WAYS; index++) begin
      hit[index] = valid && (way == 2'(index));
    end
    return hit;
  endfunction

  // Allocation read
  assign alloc_mask = read_mask(slot_mask, alloc_row);
  assign alloc_free_way = lowest_free(alloc_mask);
  assign oc_alloc_full = &alloc_mask;

  always_comb begin
    oc_alloc_way = 2'b00;
    for (int way = 0; way < WAYS; way++) begin
      oc_alloc_way = oc_alloc_way | (alloc_free_way[way] ? 2'(way) : 2'b00);
    end
  end

  // Scan read
  assign oc_scan_mask = 4'(read_mask(slot_mask, scan_row));

  // Row decodes. Reset clears every way through the clear-A terms, which saves
  // a reset gate on each of the flops.
  assign alloc_row = decode_row(1'b1, oc_alloc_slot, 1'b0);
  assign scan_row = decode_row(1'b1, oc_scan_slot, 1'b0);
  assign set_row = decode_row(oc_alloc_set && rst_n, oc_alloc_slot, 1'b0);
  assign clear_a_row = decode_row(1'b1, oc_clr_a_slot, !rst_n);
  assign clear_s_row = decode_row(1'b1, oc_clr_s_slot, 1'b0);
  assign clear_a_way = decode_way(oc_clr_a_valid, oc_clr_a_way) | {WAYS{!rst_n}};
  assign clear_s_way = decode_way(oc_clr_s_valid, oc_clr_s_way);

  // Next masks. The set takes the lowest way that is free before this edge's
  // clears, the same way that oc_alloc_way reports. A set on a full slot
  // changes nothing, so the commit need not wait for oc_alloc_full.
  always_comb begin
    for (int row = 0; row < SLOTS; row++) begin
      slot_set[row] = lowest_free(slot_mask[row]) & {WAYS{set_row[row]}};
      slot_keep[row] = ~(({WAYS{clear_a_row[row]}} & clear_a_way)
                         | ({WAYS{clear_s_row[row]}} & clear_s_way));
      slot_next[row] = (slot_mask[row] & slot_keep[row]) | slot_set[row];
    end
  end

  // Group clock enables
  assign set_group = decode_group(oc_alloc_set, oc_alloc_slot[SLOT_W-1:GROUP_W]);
  assign clear_a_group = decode_group(oc_clr_a_valid, oc_clr_a_slot[SLOT_W-1:GROUP_W]);
  assign clear_s_group = decode_group(oc_clr_s_valid, oc_clr_s_slot[SLOT_W-1:GROUP_W]);
  assign group_enable = set_group | clear_a_group | clear_s_group | {GROUPS{!rst_n}};

  // Row groups
  for (genvar group = 0; group < GROUPS; group++) begin : row_group
    logic                             group_clk;
    logic [GROUP_SLOTS-1:0][WAYS-1:0] group_mask;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (group_enable[group]),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_mask <= slot_next[group * GROUP_SLOTS +: GROUP_SLOTS];
    end

    assign slot_mask[group * GROUP_SLOTS +: GROUP_SLOTS] = group_mask;
  end

  // A clear always frees a taken way
  always_ff @(posedge clk) begin
    if (rst_n && oc_clr_a_valid) begin
      assert ((read_mask(slot_mask, clear_a_row) & clear_a_way) != '0);
    end
    if (rst_n && oc_clr_s_valid) begin
      assert ((read_mask(slot_mask, clear_s_row) & clear_s_way) != '0);
    end
  end

endmodule
