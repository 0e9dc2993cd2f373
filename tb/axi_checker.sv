`timescale 1ns/1ps
// Rules of the AXI4 manager port, watched at every clock edge
module axi_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  host_base,
  input  logic [4:0]   bin_shift,

  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready,

  output int           faults,
  output int           write_bursts,
  output int           write_beats_total,
  output int           read_bursts,
  output int           writes_open,
  output int           reads_open
);

  localparam int MOST_WRITES = 4;
  localparam int MOST_READS = 16;

  longint cycle;
  logic held_aw, held_w, held_ar;
  logic [3:0] last_awid, last_arid;
  logic [63:0] last_awaddr, last_araddr;
  logic [7:0] last_awlen, last_arlen;
  logic [2:0] last_awsize, last_arsize;
  logic [1:0] last_awburst, last_arburst;
  logic [127:0] last_wdata;
  logic [15:0] last_wstrb;
  logic last_wlast;
  int beat_in_burst;
  int writes_by_id [16];
  int reads_by_id [16];
  int read_beats [16];
  logic [2:0] reset_history;  // rst_n at the last three edges, the newest in bit 0
  int run_cycles;
  int batches_written [64];
  int next_read [64];

  function automatic void fault(input string text);
    faults++;
    $display("ERROR AXI4 manager, cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check_burst(input string channel, input logic [63:0] addr, input logic [7:0] len,
                                      input logic [2:0] size, input logic [1:0] burst);
    logic [63:0] region_size;
    logic [63:0] offset;
    region_size = 64'd1 << bin_shift;
    if (len != 8'd3 || size != 3'd4 || burst != 2'b01) begin
      fault($sformatf("%s burst len %0d size %0d type %0d, not four beats of 16 bytes incrementing",
                      channel, len, size, burst));
    end
    if (addr[5:0] != 6'd0) begin
      fault($sformatf("%s address %h is not 64-byte aligned", channel, addr));
    end
    if ((addr & 64'hfff) + 64'd64 > 64'h1000) begin
      fault($sformatf("%s burst at %h crosses a 4 KiB boundary", channel, addr));
    end
    offset = addr - host_base;
    if (addr < host_base || offset >= (region_size << 6)) begin
      fault($sformatf("%s address %h lies outside the 64 bin regions from %h", channel, addr, host_base));
    end else if ((offset & (region_size - 1)) + 64'd64 > region_size) begin
      fault($sformatf("%s burst at %h runs past the end of its bin region", channel, addr));
    end
  endfunction

  function automatic int bin_of(input logic [63:0] addr);
    return int'(((addr - host_base) >> bin_shift) & 64'h3f);
  endfunction

  function automatic int batch_of(input logic [63:0] addr);
    return int'(((addr - host_base) & ((64'd1 << bin_shift) - 1)) >> 6);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    // The slice registers rst_n twice, so the core is in reset from the third low edge up to and
    // including the edge after the first one with rst_n high again, and its outputs show the reset
    // from the edge after the first one in reset
    reset_history <= {reset_history[1:0], rst_n};
    if (!rst_n || !reset_history[1]) begin
      if (!reset_history[1] && !reset_history[2] && (awvalid || wvalid || wlast || arvalid || bready || rready)) begin
        fault($sformatf("valid, ready or wlast high in reset (aw %b w %b wlast %b ar %b b %b r %b)",
                        awvalid, wvalid, wlast, arvalid, bready, rready));
      end
      run_cycles <= 0;
      for (int bin = 0; bin < 64; bin++) begin
        batches_written[bin] <= 0;
        next_read[bin] <= -1;
      end
      held_aw <= 1'b0;
      held_w <= 1'b0;
      held_ar <= 1'b0;
      beat_in_burst <= 0;
      write_bursts <= 0;
      write_beats_total <= 0;
      read_bursts <= 0;
      writes_open <= 0;
      reads_open <= 0;
      for (int id = 0; id < 16; id++) begin
        writes_by_id[id] <= 0;
        reads_by_id[id] <= 0;
        read_beats[id] <= 0;
      end
    end else begin
      run_cycles <= run_cycles + 1;
      if (run_cycles >= 1 && !bready) begin
        fault("bready low with the core out of reset");
      end

      // Valid held with a stable payload until ready
      if (held_aw && !(awvalid && awid == last_awid && awaddr == last_awaddr && awlen == last_awlen &&
                       awsize == last_awsize && awburst == last_awburst)) begin
        fault("AW changed or dropped before awready");
      end
      if (held_w && !(wvalid && wdata == last_wdata && wstrb == last_wstrb && wlast == last_wlast)) begin
        fault("W changed or dropped before wready");
      end
      if (held_ar && !(arvalid && arid == last_arid && araddr == last_araddr && arlen == last_arlen &&
                       arsize == last_arsize && arburst == last_arburst)) begin
        fault("AR changed or dropped before arready");
      end
      held_aw <= awvalid && !awready;
      held_w <= wvalid && !wready;
      held_ar <= arvalid && !arready;
      last_awid <= awid;
      last_awaddr <= awaddr;
      last_awlen <= awlen;
      last_awsize <= awsize;
      last_awburst <= awburst;
      last_wdata <= wdata;
      last_wstrb <= wstrb;
      last_wlast <= wlast;
      last_arid <= arid;
      last_araddr <= araddr;
      last_arlen <= arlen;
      last_arsize <= arsize;
      last_arburst <= arburst;

      // Write bursts
      if (awvalid && awready) begin
        check_burst("write", awaddr, awlen, awsize, awburst);
        if (awid > 4'd3) begin
          fault($sformatf("write ID %0d, writes use IDs 0 to 3", awid));
        end
        if (writes_by_id[awid] != 0) begin
          fault($sformatf("write ID %0d issued again while its burst is open", awid));
        end
        if (batch_of(awaddr) != batches_written[bin_of(awaddr)]) begin
          fault($sformatf("write of batch %0d of bin %0d after %0d batches", batch_of(awaddr), bin_of(awaddr),
                          batches_written[bin_of(awaddr)]));
        end
        batches_written[bin_of(awaddr)] <= batches_written[bin_of(awaddr)] + 1;
        if (writes_open >= MOST_WRITES) begin
          fault($sformatf("a write burst issued with %0d already open", writes_open));
        end
        writes_by_id[awid] <= writes_by_id[awid] + 1;
        write_bursts <= write_bursts + 1;
      end
      if (wvalid && wready) begin
        write_beats_total <= write_beats_total + 1;
        if (wstrb != 16'hffff) begin
          fault($sformatf("write strobes %h, not all set", wstrb));
        end
        if (wlast != (beat_in_burst == 3)) begin
          fault($sformatf("wlast %b on beat %0d of a burst", wlast, beat_in_burst));
        end
        beat_in_burst <= wlast ? 0 : beat_in_burst + 1;
      end
      if (bvalid && bready) begin
        if (writes_by_id[bid] == 0 && !(awvalid && awready && awid == bid)) begin
          fault($sformatf("write response for ID %0d, which has no burst open", bid));
        end
      end
      writes_open <= writes_open + int'(awvalid && awready) - int'(bvalid && bready);
      if (bvalid && bready) begin
        writes_by_id[bid] <= writes_by_id[bid] - 1 + int'(awvalid && awready && awid == bid);
      end

      // Read bursts
      if (arvalid && arready) begin
        check_burst("read", araddr, arlen, arsize, arburst);
        if (reads_by_id[arid] != 0) begin
          fault($sformatf("read ID %0d issued again while its burst is open", arid));
        end
        if (reads_open >= MOST_READS) begin
          fault($sformatf("a read burst issued with %0d already open", reads_open));
        end
        // Host batches are read from the last written down to 0
        begin
          int expected;
          expected = next_read[bin_of(araddr)] >= 0 ? next_read[bin_of(araddr)] : batches_written[bin_of(araddr)] - 1;
          if (batch_of(araddr) != expected) begin
            fault($sformatf("read of batch %0d of bin %0d where batch %0d was next", batch_of(araddr), bin_of(araddr), expected));
          end
          next_read[bin_of(araddr)] <= batch_of(araddr) - 1;
          if (batch_of(araddr) == 0) begin
            batches_written[bin_of(araddr)] <= 0;
          end
        end
        read_bursts <= read_bursts + 1;
      end
      if (rvalid && rready) begin
        if (reads_by_id[rid] == 0) begin
          fault($sformatf("read data for ID %0d, which has no burst open", rid));
        end
        if (rlast != (read_beats[rid] == 3)) begin
          fault($sformatf("rlast %b on beat %0d of ID %0d", rlast, read_beats[rid], rid));
        end
        read_beats[rid] <= rlast ? 0 : read_beats[rid] + 1;
      end
      for (int id = 0; id < 16; id++) begin
        if (arvalid && arready && arid == 4'(id)) begin
          reads_by_id[id] <= reads_by_id[id] + 1 - int'(rvalid && rready && rlast && rid == 4'(id));
        end else if (rvalid && rready && rlast && rid == 4'(id)) begin
          reads_by_id[id] <= reads_by_id[id] - 1;
        end
      end
      reads_open <= reads_open + int'(arvalid && arready) - int'(rvalid && rready && rlast);
    end
  end

  // Every write address has had its four beats
  function automatic void check_settled();
    if (write_beats_total != 4 * write_bursts) begin
      fault($sformatf("%0d write beats for %0d write bursts", write_beats_total, write_bursts));
    end
  endfunction

  initial begin
    cycle = 0;
    faults = 0;
    reset_history = 3'b111;
    run_cycles = 0;
  end

endmodule
