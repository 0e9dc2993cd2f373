`timescale 1ns/1ps
// Host memory behind the AXI4 manager port, reset with the core
module host_memory (
  input  logic         clk,
  input  logic         rst_n,

  // settings
  input  logic [15:0]  read_latency,
  input  logic [15:0]  write_latency,
  input  logic         reorder,
  input  logic         interleave,
  input  logic [6:0]   stall_percent,
  input  logic         read_error_arm,
  input  logic         write_error_arm,
  input  logic         write_hold,
  input  logic [4:0]   read_error_id,
  input  logic [31:0]  seed,

  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,

  // injected errors, one pulse each
  output logic         error_seen,
  output logic         error_is_read,
  output logic [63:0]  error_addr,
  output logic [511:0] error_data,

  output int           faults,
  output int           reads_done,
  output int           writes_done
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Batch states, by address >> 6
  localparam byte WRITTEN = 1;
  localparam byte ACKNOWLEDGED = 2;
  localparam byte FAILED = 3;

  typedef struct packed {
    logic [3:0]  id;
    logic [63:0] addr;
    logic [7:0]  len;
  } request_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [3:0]  id;
    logic [63:0] addr;
    logic [7:0]  len;
    logic [7:0]  beat;
    longint      due;
    logic [1:0]  error;
    logic        started;
  } burst_t;

  logic [127:0] storage [longint unsigned];
  byte batch_state [longint unsigned];

  request_t write_requests [$];
  beat_t    write_beats [$];
  burst_t   responses [$];
  burst_t   reads [$];

  longint cycle;
  logic [31:0] random_state;
  logic read_error_pending;
  logic write_error_pending;
  int current_read;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic stall();
    return (next_random() % 100) < 32'(stall_percent);
  endfunction

  function automatic void fault(input string text);
    faults++;
    $display("ERROR host memory, cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [511:0] batch_data(input logic [63:0] addr);
    logic [511:0] data;
    for (int beat = 0; beat < 4; beat++) begin
      longint unsigned key = (addr >> 4) + longint'(beat);
      data[128*beat +: 128] = storage.exists(key) ? storage[key] : '0;
    end
    return data;
  endfunction

  // Oldest entry of each ID is eligible, so that one ID keeps its order
  function automatic int pick(ref burst_t list [$], input logic shuffle, input logic only_unstarted);
    int eligible [$];
    logic [15:0] seen;
    seen = '0;
    for (int i = 0; i < list.size(); i++) begin
      if (!seen[list[i].id]) begin
        seen[list[i].id] = 1'b1;
        if (list[i].due <= cycle && !(only_unstarted && list[i].started)) begin
          eligible.push_back(i);
        end
      end
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    if (!shuffle) begin
      return eligible[0];
    end
    return eligible[next_random() % eligible.size()];
  endfunction

  function automatic int find_started();
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].started) begin
        return i;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    error_seen <= 1'b0;

    if (!rst_n) begin
      write_requests.delete();
      write_beats.delete();
      responses.delete();
      reads.delete();
      batch_state.delete();
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= OKAY;
      rid <= '0;
      rdata <= '0;
      rresp <= OKAY;
      rlast <= 1'b0;
      read_error_pending <= 1'b0;
      write_error_pending <= 1'b0;
      random_state <= seed | 32'h1;
      current_read <= -1;
    end else begin
      if (read_error_arm) begin
        read_error_pending <= 1'b1;
      end
      if (write_error_arm) begin
        write_error_pending <= 1'b1;
      end

      // Write address and data
      if (awvalid && awready) begin
        write_requests.push_back('{id: awid, addr: awaddr, len: awlen});
      end
      if (wvalid && wready) begin
        write_beats.push_back('{data: wdata, strb: wstrb, last: wlast});
      end
      if (write_requests.size() > 0 && write_beats.size() > int'(write_requests[0].len)) begin
        request_t request;
        logic failed;
        logic [511:0] written;
        request = write_requests.pop_front();
        failed = write_error_pending;
        written = '0;
        for (int beat = 0; beat <= int'(request.len); beat++) begin
          beat_t one;
          one = write_beats.pop_front();
          if (beat < 4) begin
            written[128*beat +: 128] = one.data;
          end
          if (!failed) begin
            storage[(request.addr >> 4) + longint'(beat)] = one.data;
          end
        end
        batch_state[request.addr >> 6] = failed ? FAILED : WRITTEN;
        if (failed) begin
          write_error_pending <= 1'b0;
          error_seen <= 1'b1;
          error_is_read <= 1'b0;
          error_addr <= request.addr;
          error_data <= written;
        end
        responses.push_back('{id: request.id, addr: request.addr, len: request.len, beat: 8'd0,
                              due: cycle + longint'(write_latency), error: failed, started: 1'b0});
      end

      // Write response
      if (bvalid && bready) begin
        writes_done++;
        if (bresp == OKAY && batch_state.exists(responses[0].addr >> 6)) begin
          batch_state[responses[0].addr >> 6] = ACKNOWLEDGED;
        end
        void'(responses.pop_front());
      end
      if (!bvalid || bready) begin
        int chosen;
        chosen = write_hold ? -1 : pick(responses, reorder, 1'b0);
        if (chosen >= 0) begin
          burst_t response;
          response = responses[chosen];
          responses.delete(chosen);
          responses.push_front(response);
          bvalid <= 1'b1;
          bid <= response.id;
          bresp <= response.error ? SLVERR : OKAY;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // Read address
      if (arvalid && arready) begin
        logic failed;
        logic first_only;
        longint unsigned key;
        key = araddr >> 6;
        // A read of the ID in read_error_id[3:0] fails, while bit 4 is set, with SLVERR on
        // its first beat alone
        first_only = !read_error_pending && read_error_id[4] && arid == read_error_id[3:0];
        failed = read_error_pending || first_only;
        if (!batch_state.exists(key)) begin
          fault($sformatf("read of %h, which was not written since reset", araddr));
        end else if (batch_state[key] == WRITTEN) begin
          fault($sformatf("read of %h before its write response was taken", araddr));
        end
        if (failed) begin
          read_error_pending <= 1'b0;
          error_seen <= 1'b1;
          error_is_read <= 1'b1;
          error_addr <= araddr;
          error_data <= batch_data(araddr);
        end
        reads.push_back('{id: arid, addr: araddr, len: arlen, beat: 8'd0,
                          due: cycle + longint'(read_latency), error: {first_only, failed && !first_only}, started: 1'b0});
      end

      // Read data
      if (rvalid && rready) begin
        int index;
        index = current_read;
        if (rlast) begin
          reads.delete(index);
          reads_done++;
        end else begin
          reads[index].beat = reads[index].beat + 8'd1;
        end
      end
      if (!rvalid || rready) begin
        int chosen;
        chosen = -1;
        if (!interleave) begin
          chosen = find_started();
        end
        if (chosen < 0) begin
          chosen = pick(reads, reorder, 1'b0);
        end
        if (chosen >= 0) begin
          burst_t burst;
          burst = reads[chosen];
          reads[chosen].started = 1'b1;
          current_read <= chosen;
          rvalid <= 1'b1;
          rid <= burst.id;
          rdata <= storage.exists((burst.addr >> 4) + longint'(burst.beat)) ?
                   storage[(burst.addr >> 4) + longint'(burst.beat)] : '0;
          rresp <= (burst.error[0] || (burst.error[1] && burst.beat == 8'd0)) ? SLVERR : OKAY;
          rlast <= burst.beat == burst.len;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end

      awready <= !stall();
      wready <= !stall();
      arready <= !stall();
    end
  end

  initial begin
    cycle = 0;
    faults = 0;
    reads_done = 0;
    writes_done = 0;
    current_read = -1;
  end

endmodule
