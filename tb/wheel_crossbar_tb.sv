`timescale 1ns/1ps
// Access latency of every wheel bank through the crossbar
module wheel_crossbar_tb;

  localparam int BANKS = 8;
  localparam int SLOTS = 512;
  localparam int WAYS = BANKS / 4;
  localparam int MOST_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  logic        xb_wr_valid = 1'b0;
  logic [8:0]  xb_wr_slot = '0;
  logic [1:0]  xb_wr_way = '0;
  logic [63:0] xb_wr_record = '0;
  logic        sc_rd_valid = 1'b0;
  logic [8:0]  sc_rd_slot = '0;
  logic [1:0]  sc_rd_way = '0;
  logic        xb_rd_valid;
  logic [63:0] xb_rd_data;

  wheel_crossbar #(.WHEEL_BANKS(BANKS)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .xb_wr_valid(xb_wr_valid),
    .xb_wr_slot(xb_wr_slot),
    .xb_wr_way(xb_wr_way),
    .xb_wr_record(xb_wr_record),
    .sc_rd_valid(sc_rd_valid),
    .sc_rd_slot(sc_rd_slot),
    .sc_rd_way(sc_rd_way),
    .xb_rd_valid(xb_rd_valid),
    .xb_rd_data(xb_rd_data)
  );

  initial begin
    forever begin
      #0.556;
      clk = 1'b1;
      #0.555;
      clk = 1'b0;
    end
  end

  function automatic logic [63:0] pattern(input int slot, input int way);
    return {12'(slot * WAYS + way), 2'(way), 2'b00, 8'h00, ~40'(slot * 7919 + way * 104729)};
  endfunction

  // Phases, all driven at clock edges: reset, write every word, isolated reads of one way in
  // every bank, then every word read back one a cycle
  int     phase = 0;
  int     index = 0;
  int     faults = 0;
  int     waited = 0;
  longint captured = 0;
  logic   reading = 1'b0;
  int     latency [BANKS];
  int     expected [$];
  int     returned = 0;

  function automatic void fault(input string text);
    faults++;
    if (faults <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    xb_wr_valid <= 1'b0;
    sc_rd_valid <= 1'b0;

    // Read data are checked in request order
    if (xb_rd_valid && phase == 3) begin
      if (expected.size() == 0) begin
        fault("read data with no read outstanding");
      end else begin
        int word;
        word = expected.pop_front();
        if (xb_rd_data != pattern(word / WAYS, word % WAYS)) begin
          fault($sformatf("slot %0d way %0d read %h, wrote %h", word / WAYS, word % WAYS, xb_rd_data,
                          pattern(word / WAYS, word % WAYS)));
        end
        returned++;
      end
    end

    case (phase)
      0: begin
        if (cycle == 6) begin
          rst_n <= 1'b1;
        end
        if (cycle == 10) begin
          phase <= 1;
          index <= 0;
        end
      end
      1: begin
        xb_wr_valid <= 1'b1;
        xb_wr_slot <= 9'(index / WAYS);
        xb_wr_way <= 2'(index % WAYS);
        xb_wr_record <= pattern(index / WAYS, index % WAYS);
        if (index == SLOTS * WAYS - 1) begin
          phase <= 2;
          index <= 0;
          waited <= 0;
        end else begin
          index <= index + 1;
        end
      end
      2: begin
        // The request register captures at the first edge after sc_rd_valid is presented,
        // and the scanner register at the edge where xb_rd_valid rises
        waited <= waited + 1;
        if (!reading && waited >= 16) begin
          sc_rd_valid <= 1'b1;
          sc_rd_slot <= 9'(index + BANKS * (index % 4));
          sc_rd_way <= 2'(index % WAYS);
          captured <= cycle + 1;
          reading <= 1'b1;
          waited <= 0;
        end
        if (reading && xb_rd_valid) begin
          int slot;
          slot = index + BANKS * (index % 4);
          latency[index] = int'(cycle - 1 - captured);
          if (xb_rd_data != pattern(slot, index % WAYS)) begin
            fault($sformatf("bank %0d read %h, wrote %h", index, xb_rd_data, pattern(slot, index % WAYS)));
          end
          reading <= 1'b0;
          waited <= 0;
          if (index == BANKS - 1) begin
            phase <= 3;
            index <= 0;
          end else begin
            index <= index + 1;
          end
        end else if (reading && waited > 64) begin
          fault($sformatf("bank %0d never returned its read", index));
          latency[index] = -1;
          reading <= 1'b0;
          waited <= 0;
          if (index == BANKS - 1) begin
            phase <= 3;
            index <= 0;
          end else begin
            index <= index + 1;
          end
        end
      end
      3: begin
        if (index < SLOTS * WAYS) begin
          sc_rd_valid <= 1'b1;
          sc_rd_slot <= 9'(index / WAYS);
          sc_rd_way <= 2'(index % WAYS);
          expected.push_back(index);
          index <= index + 1;
        end else if (returned == SLOTS * WAYS || waited > 64) begin
          phase <= 4;
        end else begin
          waited <= waited + 1;
        end
      end
      default: ;
    endcase
  end

  initial begin
    wait (phase == 4);
    if (returned != SLOTS * WAYS) begin
      fault($sformatf("%0d of %0d words came back", returned, SLOTS * WAYS));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("BANK %0d LATENCY %0d", bank, latency[bank]);
    end
    if (faults == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d faults", faults);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > MOST_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
