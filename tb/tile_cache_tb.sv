`timescale 1ns/1ps

module tile_cache_tb;

  import tile_cache_model_pkg::*;

  localparam int SETTLE_CYCLES = 200;
  localparam int HTRANS_IDLE = 0;
  localparam int HTRANS_BUSY = 1;
  localparam int HTRANS_NONSEQ = 2;

  // CLOCKS AND RESETS
  real  period_ns;
  real  hclk_period_ns;
  reg   clk;
  reg   hclk;
  reg   rst_n;
  reg   ahb_hresetn;
  reg   test_mode;
  reg   rst_n_set;
  reg   test_mode_set;

  // STREAM INPUTS
  reg          wr_valid;
  reg  [255:0] wr_data;
  reg  [1:0]   wr_layer;
  reg  [8:0]   wr_tile_x;
  reg  [8:0]   wr_tile_y;
  reg  [3:0]   wr_readers;
  reg          hd_ready;
  reg          rq_valid;
  reg  [1:0]   rq_layer;
  reg  [11:0]  rq_x;
  reg  [11:0]  rq_y;
  reg  [2:0]   rq_width;
  reg  [2:0]   rq_height;
  reg  [3:0]   rq_id;
  reg          rl_valid;
  reg  [1:0]   rl_layer;
  reg  [8:0]   rl_tile_x;
  reg  [8:0]   rl_tile_y;

  // AHB INPUTS
  reg          ahb_hsel;
  reg  [11:0]  ahb_haddr;
  reg  [1:0]   ahb_htrans;
  reg          ahb_hwrite;
  reg  [2:0]   ahb_hsize;
  reg  [2:0]   ahb_hburst;
  reg  [3:0]   ahb_hprot;
  reg  [31:0]  ahb_hwdata;
  wire         ahb_hready;

  // OUTPUTS
  wire         wr_ready;
  wire         hd_valid;
  wire [255:0] hd_data;
  wire         hd_last;
  wire [3:0]   hd_id;
  wire         rq_ready;
  wire         rl_ready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire [7:0]   scan_out;

  // Single slave on the bus, so the bus HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // The design stands at its own WINDOWS unless the bench is built with +define+TB_WINDOWS=n.
`ifdef TB_WINDOWS
  tile_cache #(.WINDOWS(`TB_WINDOWS)) dut (
`else
  tile_cache dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_layer      (wr_layer),
    .wr_tile_x     (wr_tile_x),
    .wr_tile_y     (wr_tile_y),
    .wr_readers    (wr_readers),
    .hd_valid      (hd_valid),
    .hd_ready      (hd_ready),
    .hd_data       (hd_data),
    .hd_last       (hd_last),
    .hd_id         (hd_id),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_layer      (rq_layer),
    .rq_x          (rq_x),
    .rq_y          (rq_y),
    .rq_width      (rq_width),
    .rq_height     (rq_height),
    .rq_id         (rq_id),
    .rl_valid      (rl_valid),
    .rl_ready      (rl_ready),
    .rl_layer      (rl_layer),
    .rl_tile_x     (rl_tile_x),
    .rl_tile_y     (rl_tile_y),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // RANDOM NUMBERS
  // A private generator keeps the traffic of a seed the same whatever the simulator does with $urandom.
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // RUN STATE
  string        test_name;
  string        inject;
  longint       cycle;
  longint       watchdog_cycles;
  bit           failed;
  bit           checks_armed;
  tile_cache_model model;
  event         monitor_done;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
      $finish;
    end
  endtask

  // STREAM QUEUES
  typedef struct {
    beat_t     data;
    bit [1:0]  layer;
    bit [8:0]  x;
    bit [8:0]  y;
    bit [3:0]  readers;
  } write_entry_t;

  typedef struct {
    bit [1:0]  layer;
    int        x;
    int        y;
    int        width;
    int        height;
    bit        release_after;
    bit        measured;
  } request_entry_t;

  typedef struct {
    bit [1:0]  layer;
    bit [8:0]  x;
    bit [8:0]  y;
    longint    after_window;
  } release_entry_t;

  write_entry_t    write_queue [$];
  request_entry_t  request_queue [$];
  release_entry_t  release_queue [$];

  int      write_gap_pct;
  int      request_gap_pct;
  int      release_gap_pct;
  int      hd_ready_pct;
  bit      write_hold;
  bit      request_hold;
  bit      release_hold;
  bit      hd_hold;
  int      next_window_id;

  // COUNTERS AND FIGURES
  longint  wr_beats;
  longint  hd_beats;
  longint  windows_accepted;
  longint  releases_accepted;
  longint  last_wr_cycle;
  longint  last_rq_cycle;
  longint  last_rl_cycle;
  int      latency_max;
  int      latency_count;
  window_record last_window;

  // READY RISE AFTER RST_N
  longint  reset_low_cycle;
  longint  ready_cycle;
  bit [2:0] ready_seen;
  longint  rise_cycle [3];           // first cycle with wr_ready, rq_ready, rl_ready high
  longint  first_window_cycle;

  // WRITER SEGMENT GATE
  // Tiles of a streamed layer count from their push until their last release has taken effect.
  int      gate_segments;
  int      gate_tile_segments [int];
  int      gate_releases_left [int];
  int      path_key;                 // tile of the release in the path, -1 for none
  bit      path_last;

  // OUTPUT PROTOCOL STATE
  bit      hd_stalled;
  beat_t   hd_data_held;
  bit      hd_last_held;
  bit [3:0] hd_id_held;

  // CLOCK GENERATION
  initial begin
    clk = 0;
    #(0.1);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #(0.37);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // RESET AND TEST MODE DRIVERS
  // Logic fed only by variables that class methods write is never re-evaluated in Verilator, so
  // the sequences set these copies and module processes drive the ports.
  always @(posedge rst_n_set or negedge rst_n_set) rst_n = rst_n_set;
  always @(posedge test_mode_set or negedge test_mode_set) test_mode = test_mode_set;

  // MAIN RESET SEEN BY THE BENCH
  always @(negedge rst_n) begin
    model.reset();
    bridge_accesses = 0;
    write_queue.delete();
    request_queue.delete();
    release_queue.delete();
    hd_stalled = 0;
    gate_segments = 0;
    gate_tile_segments.delete();
    gate_releases_left.delete();
    path_key = -1;
    wr_valid <= 0;
    rq_valid <= 0;
    rl_valid <= 0;
    #(0.05);
    if (checks_armed && (wr_ready !== 1'b0 || rq_ready !== 1'b0 || rl_ready !== 1'b0 || hd_valid !== 1'b0))
      fail("ready or valid output not low right after rst_n fell");
  end

  // MONITORS AND DRIVERS ON CLK
  // Every handshake of a cycle is taken in one fixed order: writes, windows, releases, halo data.
  // A window and a release in one cycle count the window as earlier, as the ordering rules say.
  always @(posedge clk) begin
    string message;
    cycle++;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));

    // RESET BEHAVIOUR
    if (!rst_n && checks_armed) begin
      if (inject == "reset" || wr_ready !== 1'b0 || rq_ready !== 1'b0 || rl_ready !== 1'b0 || hd_valid !== 1'b0)
        fail($sformatf("during rst_n: wr_ready %b rq_ready %b rl_ready %b hd_valid %b", wr_ready, rq_ready, rl_ready, hd_valid));
    end

    // READY RISE
    // The cycle by which each ready output has been high at least once since rst_n
    if (!rst_n) begin
      reset_low_cycle = cycle;
      ready_cycle = -1;
      ready_seen = 0;
      rise_cycle = '{-1, -1, -1};
      first_window_cycle = -1;
    end
    else begin
      if (ready_cycle < 0) begin
        ready_seen |= {wr_ready === 1'b1, rq_ready === 1'b1, rl_ready === 1'b1};
        if (&ready_seen)
          ready_cycle = cycle;
      end
      if (rise_cycle[0] < 0 && wr_ready === 1'b1)
        rise_cycle[0] = cycle;
      if (rise_cycle[1] < 0 && rq_ready === 1'b1)
        rise_cycle[1] = cycle;
      if (rise_cycle[2] < 0 && rl_ready === 1'b1)
        rise_cycle[2] = cycle;
    end

    // UNKNOWN OUTPUTS
    if (rst_n && checks_armed) begin
      if ($isunknown({wr_ready, rq_ready, rl_ready, hd_valid}))
        fail("unknown ready or valid output");
      if (hd_valid && $isunknown({hd_data, hd_last, hd_id}))
        fail("unknown halo data while hd_valid");
    end

    // HALO DATA PROTOCOL
    if (hd_stalled && rst_n) begin
      if (hd_valid !== 1'b1)
        fail("hd_valid dropped before hd_ready");
      else if (hd_data !== hd_data_held || hd_last !== hd_last_held || hd_id !== hd_id_held || inject == "protocol")
        fail("halo data changed while hd_valid and not hd_ready");
    end
    hd_stalled = rst_n && hd_valid && !hd_ready;
    hd_data_held = hd_data;
    hd_last_held = hd_last;
    hd_id_held = hd_id;

    // TILE WRITE
    if (wr_valid && wr_ready) begin
      if (!rst_n)
        fail("tile beat taken during rst_n");
      if (write_queue.size() == 0)
        fail("tile beat taken with nothing offered");
      else begin
        model.write_beat(wr_data, wr_layer, wr_tile_x, wr_tile_y, wr_readers, cycle);
        void'(write_queue.pop_front());
      end
      wr_beats++;
      last_wr_cycle = cycle;
    end

    // WINDOW REQUEST
    if (rq_valid && rq_ready) begin
      window_record window;
      if (!rst_n)
        fail("window taken during rst_n");
      window = model.accept_window(rq_id, rq_layer, int'($signed(rq_x)), int'($signed(rq_y)), rq_width, rq_height, cycle);
      if (request_queue.size() != 0) begin
        window.release_after = request_queue[0].release_after;
        window.measured = request_queue[0].measured;
        void'(request_queue.pop_front());
      end
      last_window = window;
      windows_accepted++;
      last_rq_cycle = cycle;
      if (first_window_cycle < 0)
        first_window_cycle = cycle;
    end

    // RELEASE
    // The port is ready again only once the release in the path has taken effect.
    if (rl_ready === 1'b1 && path_key >= 0) begin
      if (path_last && gate_tile_segments.exists(path_key)) begin
        gate_segments -= gate_tile_segments[path_key];
        gate_tile_segments.delete(path_key);
        gate_releases_left.delete(path_key);
      end
      path_key = -1;
    end
    if (rl_valid && rl_ready) begin
      int key;
      if (!rst_n)
        fail("release taken during rst_n");
      key = tile_key(rl_layer, rl_tile_x, rl_tile_y);
      if (gate_releases_left.exists(key) && gate_releases_left[key] > 0) begin
        gate_releases_left[key]--;
        path_key = key;
        path_last = gate_releases_left[key] == 0;
      end
      model.accept_release(rl_layer, rl_tile_x, rl_tile_y, cycle, SETTLE_CYCLES);
      if (release_queue.size() != 0)
        void'(release_queue.pop_front());
      releases_accepted++;
      last_rl_cycle = cycle;
    end

    if (model.construction != "")
      fail({"bench sequence outside the reading rules: ", model.construction});

    // HALO DATA
    if (hd_valid && model.windows.size() != 0)
      if (model.windows[0].next_beat == 0 && model.windows[0].first_beat_cycle < 0)
        model.windows[0].first_beat_cycle = cycle;
    if (hd_valid && hd_ready) begin
      window_record head;
      head = model.windows.size() != 0 ? model.windows[0] : null;
      if (!rst_n)
        fail("halo beat during rst_n");
      message = model.check_beat(hd_data, hd_last, inject == "id" ? int'(hd_id) ^ 1 : int'(hd_id), cycle);
      if (message != "")
        fail(message);
      hd_beats++;
      if (head != null && head.measured && head.next_beat == 1) begin
        int latency;
        latency = int'(head.first_beat_cycle - head.accept_cycle);
        if (latency > latency_max)
          latency_max = latency;
        latency_count++;
      end
      if (head != null && hd_last && head.release_after)
        queue_releases(head);
    end

    // WRITE DRIVER
    if (!wr_valid || wr_ready) begin
      if (write_queue.size() != 0 && !write_hold && !chance(write_gap_pct)) begin
        wr_valid <= 1;
        wr_data <= write_queue[0].data;
        wr_layer <= write_queue[0].layer;
        wr_tile_x <= write_queue[0].x;
        wr_tile_y <= write_queue[0].y;
        wr_readers <= write_queue[0].readers;
      end
      else begin
        wr_valid <= 0;
        wr_data <= {8{next_random()}};
        wr_layer <= 2'(next_random());
        wr_tile_x <= 9'(next_random());
        wr_tile_y <= 9'(next_random());
        wr_readers <= 4'(next_random());
      end
    end

    // REQUEST DRIVER
    if (!rq_valid || rq_ready) begin
      if (request_queue.size() != 0 && !request_hold && !chance(request_gap_pct)) begin
        rq_valid <= 1;
        rq_layer <= request_queue[0].layer;
        rq_x <= 12'(request_queue[0].x);
        rq_y <= 12'(request_queue[0].y);
        rq_width <= 3'(request_queue[0].width - 1);
        rq_height <= 3'(request_queue[0].height - 1);
        rq_id <= 4'(next_window_id);
        next_window_id++;
      end
      else begin
        rq_valid <= 0;
        rq_layer <= 2'(next_random());
        rq_x <= 12'(next_random());
        rq_y <= 12'(next_random());
        rq_width <= 3'(next_random());
        rq_height <= 3'(next_random());
        rq_id <= 4'(next_random());
      end
    end

    // RELEASE DRIVER
    if (!rl_valid || rl_ready) begin
      if (release_queue.size() != 0 && !release_hold && windows_accepted >= release_queue[0].after_window
          && !chance(release_gap_pct)) begin
        rl_valid <= 1;
        rl_layer <= release_queue[0].layer;
        rl_tile_x <= release_queue[0].x;
        rl_tile_y <= release_queue[0].y;
      end
      else begin
        rl_valid <= 0;
        rl_layer <= 2'(next_random());
        rl_tile_x <= 9'(next_random());
        rl_tile_y <= 9'(next_random());
      end
    end

    // HALO READY
    // Held low until the checks are armed, so that no beat is taken before the first reset.
    hd_ready <= checks_armed && !hd_hold && chance(hd_ready_pct);

    -> monitor_done;
  end

  // BRIDGE HELD FIELDS
  function automatic void queue_releases(window_record window);
    int layers [$];
    int xs [$];
    int ys [$];
    model.window_tiles(window, layers, xs, ys);
    foreach (layers[i])
      release_queue.push_back('{layer: 2'(layers[i]), x: 9'(xs[i]), y: 9'(ys[i]), after_window: 0});
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) @(monitor_done);
  endtask

  // AHB-LITE MASTER
  typedef struct {
    bit [1:0]   trans;
    bit         sel;
    bit         write;
    bit [11:0]  address;
    bit [2:0]   size;
    bit [31:0]  wdata;
    bit         done;
    bit         error;
    bit [31:0]  rdata;
    int         waits;
  } ahb_item_t;

  ahb_item_t  ahb_items [$];
  bit         ahb_aborted;
  bit         ahb_busy;
  bit         ahb_start;
  bit         ahb_after_reset;
  int         ahb_reset_edge;
  bit         ahb_reset_main;
  int         ahb_address_index;
  int         ahb_data_index;
  int         ahb_edges;
  bit         ahb_error_first;
  event       ahb_finished;
  event       ahb_address_event;
  event       main_reset_event;
  event       fabric_reset_done;
  int         fabric_request;
  int         fabric_left;
  int         fabric_reset_edges;
  int         bridge_accesses;
  longint     hclk_count;

  function automatic void ahb_drive_address(int index);
    if (index < ahb_items.size()) begin
      ahb_hsel <= ahb_items[index].sel;
      ahb_htrans <= ahb_items[index].trans;
      ahb_haddr <= ahb_items[index].address;
      ahb_hwrite <= ahb_items[index].write;
      ahb_hsize <= ahb_items[index].size;
    end
    else begin
      ahb_hsel <= 0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_haddr <= 12'(next_random());
      ahb_hwrite <= 1'(next_random());
      ahb_hsize <= 3'd2;
    end
  endfunction

  // AHB MASTER AND FABRIC RESET ON HCLK
  // Everything driven on hclk comes from this always block. Under Verilator a task resumed
  // by a clock edge can have its non-blocking drive seen by other processes at that edge.
  // A sequence runs ahb_items back to back, each address phase in the previous data phase.
  // ahb_after_reset starts it at the edge that removes a requested fabric reset, so that its
  // first address phase is in the first cycle after the reset. ahb_reset_edge asserts a reset
  // that many edges after the first address phase was driven (ahb_reset_main for rst_n).
  always @(posedge hclk) begin
    bit releasing;

    // FABRIC RESET OUTPUTS
    if (!ahb_hresetn) begin
      bridge_accesses = 0;
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2 && checks_armed && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("during ahb_hresetn: HREADYOUT %b HRESP %b", ahb_hreadyout, ahb_hresp));
    end
    else
      fabric_reset_edges = 0;

    // FABRIC RESET SEQUENCE
    releasing = 0;
    if (fabric_request > 0) begin
      ahb_hresetn <= 0;
      fabric_left = fabric_request;
      fabric_request = 0;
    end
    else if (fabric_left > 0) begin
      fabric_left--;
      if (fabric_left == 0) begin
        ahb_hresetn <= 1;
        releasing = 1;
        -> fabric_reset_done;
      end
    end

    // SEQUENCE IN PROGRESS
    hclk_count++;
    ahb_edges++;
    if (ahb_busy) begin
      if (!ahb_hresetn) begin
        ahb_aborted = 1;
        ahb_busy = 0;
        ahb_drive_address(ahb_items.size());
        -> ahb_finished;
      end
      else begin
        if (ahb_data_index >= 0) begin
          if (!ahb_hreadyout && ahb_hresp) begin
            if (ahb_error_first)
              fail("AHB ERROR response held low for more than one cycle");
            ahb_error_first = 1;
          end
          else if (ahb_hreadyout && ahb_hresp) begin
            if (!ahb_error_first)
              fail("AHB ERROR response without its first cycle");
            ahb_error_first = 0;
          end
          else if (ahb_error_first)
            fail("AHB ERROR response cut short");
          if (ahb_hreadyout) begin
            ahb_items[ahb_data_index].done = 1;
            ahb_items[ahb_data_index].error = ahb_hresp;
            ahb_items[ahb_data_index].rdata = ahb_hrdata;
            if (ahb_items[ahb_data_index].write && !ahb_hresp)
              model.register_write(ahb_items[ahb_data_index].address, ahb_items[ahb_data_index].wdata);
            ahb_data_index = -1;
          end
          else
            ahb_items[ahb_data_index].waits++;
        end
        else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB HREADYOUT %b HRESP %b outside a data phase", ahb_hreadyout, ahb_hresp));
        if (ahb_hreadyout) begin
          if (ahb_address_index < ahb_items.size()) begin
            if (ahb_items[ahb_address_index].trans == HTRANS_NONSEQ && ahb_items[ahb_address_index].sel) begin
              ahb_data_index = ahb_address_index;
              bridge_accesses++;
              ahb_hwdata <= ahb_items[ahb_address_index].wdata;
            end
            else
              ahb_items[ahb_address_index].done = 1;
            ahb_address_index++;
          end
          ahb_drive_address(ahb_address_index);
        end
        if (ahb_address_index >= ahb_items.size() && ahb_data_index < 0) begin
          ahb_busy = 0;
          -> ahb_finished;
        end
      end
    end

    // RESET INSIDE A SEQUENCE
    if (ahb_reset_edge >= 0 && ahb_edges == ahb_reset_edge) begin
      ahb_reset_edge = -1;
      if (ahb_reset_main)
        -> main_reset_event;
      else begin
        ahb_hresetn <= 0;
        fabric_left = 4;
      end
    end

    // SEQUENCE START
    if (ahb_start && (!ahb_after_reset || releasing)) begin
      ahb_start = 0;
      ahb_busy = 1;
      ahb_aborted = 0;
      ahb_address_index = 0;
      ahb_data_index = -1;
      ahb_error_first = 0;
      ahb_edges = 0;
      ahb_drive_address(0);
      -> ahb_address_event;
      if (ahb_reset_edge == 0) begin
        ahb_reset_edge = -1;
        if (ahb_reset_main)
          -> main_reset_event;
        else begin
          ahb_hresetn <= 0;
          fabric_left = 4;
        end
      end
    end
  end

  function automatic ahb_item_t ahb_item(bit write, int address, int data = 0, int size = 2, int trans = HTRANS_NONSEQ, bit sel = 1);
    ahb_item_t item;
    item.trans = 2'(trans);
    item.sel = sel;
    item.write = write;
    item.address = 12'(address);
    item.size = 3'(size);
    item.wdata = data;
    item.done = 0;
    item.error = 0;
    item.rdata = 0;
    item.waits = 0;
    return item;
  endfunction

  task automatic ahb_go(bit after_reset = 0);
    ahb_after_reset = after_reset;
    ahb_start = 1;
    @(ahb_finished);
  endtask

  task automatic ahb_single(bit write, int address, int data, int size, output int rdata, output bit error, input bit after_reset = 0);
    ahb_items.delete();
    ahb_items.push_back(ahb_item(write, address, data, size));
    ahb_go(after_reset);
    rdata = ahb_items[0].rdata;
    error = ahb_items[0].error;
  endtask

  // A fabric reset of the given length; with a sequence started by after_reset, the
  // sequence begins in the first cycle after it.
  task automatic fabric_reset(int hclk_cycles);
    fabric_request = hclk_cycles;
    @(fabric_reset_done);
  endtask

  // TILE KINDS
  localparam int KIND_DENSE = 0;
  localparam int KIND_HALF = 1;
  localparam int KIND_SPARSE = 2;
  localparam int KIND_ZERO = 3;
  localparam int KIND_MIXED = 4;

  typedef beat_t tile_data_t [16];

  // BATCH STATE
  typedef struct {
    int layer;
    int x;
    int y;
    int width;
    int height;
  } plan_t;

  plan_t       batch_windows [$];
  int          batch_readers [int];
  int          batch_slot_key [int];
  logic [4095:0] batch_data [int];
  int          batch_segments;
  int          batch_segment_limit;
  int          kind_weights [5];
  bit          batch_tiles_first;

  // TEST SEQUENCES
  // The sequences sit in a class so that each is compiled once. Verilator inlines module
  // tasks into their callers, which made one coroutine of half a million lines.
  class test_sequences;

    task automatic reg_write(int address, int data);
      int rdata;
      bit error;
      ahb_single(1, address, data, 2, rdata, error);
      if (error)
        fail($sformatf("AHB write of %h to %h ended with ERROR", data, address));
    endtask

    task automatic reg_read(int address, output int data);
      bit error;
      ahb_single(0, address, 0, 2, data, error);
      if (error)
        fail($sformatf("AHB read of %h ended with ERROR", address));
    endtask

    task automatic reg_expect(int address, int expected, string what);
      int data;
      reg_read(address, data);
      if (inject == "register")
        expected ^= 1;
      if (data != expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    // RESET SEQUENCES
    task automatic main_reset(real length_ns);
      #(0.1);
      rst_n_set = 0;
      #(length_ns);
      rst_n_set = 1;
    endtask

    task automatic reset_both(real main_ns, int hclk_cycles);
      #(0.2);
      fork
        main_reset(main_ns);
        fabric_reset(hclk_cycles);
      join
      @(posedge hclk);
      repeat (12) @(posedge hclk);
      step(2);
    endtask

    // TILE DATA
    // The loops over channels and beats carry unroll_disable. Verilator would otherwise unroll
    // them into every tile loop of every test, which takes minutes and gigabytes to compile.
    function automatic beat_t random_pixel(int nonzero_pct);
      beat_t beat;
      beat = '0;
      /*verilator unroll_disable*/
      for (int c = 0; c < 32; c++)
        if (chance(nonzero_pct))
          beat[8*c +: 8] = 8'(pick(1, 255));
      return beat;
    endfunction

    function automatic void make_tile(int kind, ref tile_data_t data);
      int percent;
      percent = pick(0, 100);
      /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) begin
        data[k] = '0;
        case (kind)
          KIND_DENSE:
            data[k] = random_pixel(100);
          KIND_HALF:
            data[k] = random_pixel(50);
          KIND_SPARSE:
            for (int n = pick(0, 4); n > 0; n--)
              data[k][8*pick(0, 31) +: 8] = 8'(pick(1, 255));
          KIND_MIXED:
            data[k] = random_pixel(percent);
          default: ;
        endcase
      end
    endfunction

    // A row with exactly the given count of nonzero bytes, spread over its four pixels
    function automatic void make_row(ref tile_data_t data, input int row, input int nonzero);
      int placed;
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++)
        data[4*row+p] = '0;
      placed = 0;
      while (placed < nonzero) begin
        int position;
        position = pick(0, 127);
        if (data[4*row + position/32][8*(position%32) +: 8] == 8'd0) begin
          data[4*row + position/32][8*(position%32) +: 8] = 8'(pick(1, 255));
          placed++;
        end
      end
    endfunction

    task automatic push_tile_data(int layer, int x, int y, int readers, input tile_data_t data, input int first = 0, input int count = 16);
      /*verilator unroll_disable*/
      for (int k = first; k < first + count; k++) begin
        write_entry_t entry;
        entry.data = data[k];
        entry.layer = k == 0 ? 2'(layer) : 2'(next_random());
        entry.x = k == 0 ? 9'(x) : 9'(next_random());
        entry.y = k == 0 ? 9'(y) : 9'(next_random());
        entry.readers = k == 0 ? 4'(readers) : 4'(next_random());
        write_queue.push_back(entry);
      end
    endtask

    task automatic push_tile(int layer, int x, int y, int readers, int kind);
      tile_data_t data;
      make_tile(kind, data);
      push_tile_data(layer, x, y, readers, data);
    endtask

    task automatic push_window(int layer, int x, int y, int width, int height, bit release_after = 1, bit measured = 0);
      request_queue.push_back('{layer: 2'(layer), x: x, y: y, width: width, height: height,
                                release_after: release_after, measured: measured});
    endtask

    task automatic push_release(int layer, int x, int y, longint after_window = 0);
      release_queue.push_back('{layer: 2'(layer), x: 9'(x), y: 9'(y), after_window: after_window});
    endtask

    task automatic set_traffic(int write_gap, int request_gap, int release_gap, int ready_pct);
      write_gap_pct = write_gap;
      request_gap_pct = request_gap;
      release_gap_pct = release_gap;
      hd_ready_pct = ready_pct;
    endtask

    // WAITING
    function automatic string pending_summary();
      return $sformatf("%0d beats, %0d windows and %0d releases queued, %0d windows in flight, tile in progress %0b",
                       write_queue.size(), request_queue.size(), release_queue.size(),
                       model.windows.size(), model.tile_in_progress());
    endfunction

    function automatic bit drained();
      return write_queue.size() == 0 && request_queue.size() == 0 && release_queue.size() == 0
          && model.windows.size() == 0 && !model.tile_in_progress();
    endfunction

    task automatic wait_drained(string what, int limit = 40000);
      int waited;
      waited = 0;
      while (!drained()) begin
        step();
        waited++;
        if (waited > limit)
          fail($sformatf("%s did not complete in %0d cycles: %s", what, limit, pending_summary()));
      end
    endtask

    task automatic wait_window_done(window_record window, string what, int limit = 4000);
      int waited;
      waited = 0;
      while (window.next_beat < window.beat_count()) begin
        step();
        waited++;
        if (waited > limit)
          fail($sformatf("%s: window %0d returned %0d of %0d beats in %0d cycles", what, window.id,
                         window.next_beat, window.beat_count(), limit));
      end
    endtask

    task automatic wait_accepted(longint windows, string what, int limit = 4000);
      int waited;
      waited = 0;
      while (windows_accepted < windows) begin
        step();
        waited++;
        if (waited > limit)
          fail($sformatf("%s: window not accepted in %0d cycles", what, limit));
      end
    endtask

    task automatic wait_written(string what, int limit = 4000);
      int waited;
      waited = 0;
      while (write_queue.size() != 0) begin
        step();
        waited++;
        if (waited > limit)
          fail($sformatf("%s: %0d beats not taken in %0d cycles", what, write_queue.size(), limit));
      end
    endtask

    // Fails when no handshake on any stream has happened for the given number of cycles
    task automatic check_moving(string what, ref longint progress, ref int idle, input int limit);
      int status;
      if (wr_beats + hd_beats + windows_accepted + releases_accepted != progress) begin
        progress = wr_beats + hd_beats + windows_accepted + releases_accepted;
        idle = 0;
      end
      else begin
        idle++;
        if (idle >= limit) begin
          reg_read(REG_STATUS, status);
          fail($sformatf("%s: no transfer for %0d cycles, STATUS %h, %0d segments counted at the writer: %s",
                         what, limit, status, gate_segments, pending_summary()));
        end
      end
    endtask

    task automatic wait_moving(string what, int limit = 2000);
      longint progress;
      int idle;
      progress = -1;
      idle = 0;
      while (!drained()) begin
        step();
        check_moving(what, progress, idle, limit);
      end
    endtask

    // Polls STATUS until no tile, window or release is in flight, then holds the counters to the model
    task automatic wait_idle(string what);
      int status;
      int polls;
      wait_drained(what);
      polls = 0;
      status = -1;
      while (status != 0) begin
        reg_read(REG_STATUS, status);
        polls++;
        if (polls > 100)
          fail($sformatf("%s: STATUS stays %h after the traffic drained", what, status));
      end
      reg_expect(REG_ERROR, model.error_bits, what);
      reg_expect(REG_FREE_SEGMENTS, model.free_segments(), what);
      reg_expect(REG_RESIDENT, model.resident_tiles(), what);
    endtask

    task automatic expect_errors(int bits, string what);
      reg_expect(REG_ERROR, bits, what);
      if (model.error_bits != bits)
        fail($sformatf("%s: model error bits %0h, sequence expected %0h", what, model.error_bits, bits));
      reg_write(REG_ERROR, bits);
      reg_expect(REG_ERROR, 0, {what, ", after RW1C"});
    endtask

    task automatic configure_layer(int layer, int width, int height, int stripe);
      reg_write(REG_LAYER_SIZE + 4*layer, (height << 16) | width);
      reg_write(REG_LAYER_STRIPE + 4*layer, stripe);
      reg_expect(REG_LAYER_SIZE + 4*layer, (height << 16) | width, "layer size");
      reg_expect(REG_LAYER_STRIPE + 4*layer, stripe, "layer stripe");
    endtask

    task automatic check_all_registers(string what);
      for (int address = 0; address < 12'h040; address += 4)
        if (model.register_mapped(address) && address != REG_STATUS)
          reg_expect(address, model.register_idle_value(address), what);
    endtask

    // WINDOW BATCHES
    // Windows are gathered into batches whose tiles have distinct slots, at most 15 readers
    // and fit in the segments. Each batch writes its tiles and runs its windows together,
    // releases each window's tiles after its last beat, and ends idle with the counters checked.
    function automatic int pick_kind();
      int total;
      int draw;
      total = 0;
      foreach (kind_weights[k])
        total += kind_weights[k];
      draw = pick(0, total - 1);
      foreach (kind_weights[k]) begin
        if (draw < kind_weights[k])
          return k;
        draw -= kind_weights[k];
      end
      return KIND_SPARSE;
    endfunction

    function automatic bit batch_fits(plan_t plan);
      int txs [$];
      int tys [$];
      int fresh;
      covered_tiles(plan.x, plan.y, plan.width, plan.height, model.map_width[plan.layer], model.map_height[plan.layer], txs, tys);
      fresh = 0;
      foreach (txs[i]) begin
        int key;
        int slot;
        key = tile_key(plan.layer, txs[i], tys[i]);
        slot = model.slot_of(plan.layer, txs[i], tys[i]);
        if (batch_readers.exists(key)) begin
          if (batch_readers[key] >= 15)
            return 0;
        end
        else begin
          if (batch_slot_key.exists(slot))
            return 0;
          fresh++;
        end
      end
      return batch_segments + 5 * fresh <= batch_segment_limit;
    endfunction

    function automatic void batch_add(plan_t plan);
      int txs [$];
      int tys [$];
      covered_tiles(plan.x, plan.y, plan.width, plan.height, model.map_width[plan.layer], model.map_height[plan.layer], txs, tys);
      foreach (txs[i]) begin
        int key;
        key = tile_key(plan.layer, txs[i], tys[i]);
        if (batch_readers.exists(key))
          batch_readers[key]++;
        else begin
          tile_data_t data;
          make_tile(pick_kind(), data);
          batch_data[key] = {<<256{data}};
          batch_readers[key] = 1;
          batch_slot_key[model.slot_of(plan.layer, txs[i], tys[i])] = key;
          batch_segments += tile_segments(data);
        end
      end
      batch_windows.push_back(plan);
    endfunction

    task automatic push_batch_tile(int key);
      tile_data_t data;
      data = {<<256{batch_data[key]}};
      push_tile_data(key >> 18, key & 511, (key >> 9) & 511, batch_readers[key], data);
    endtask

    task automatic batch_run(string what);
      int keys [$];
      if (batch_windows.size() == 0)
        return;
      foreach (batch_readers[key])
        keys.push_back(key);
      if (batch_tiles_first) begin
        foreach (keys[i])
          push_batch_tile(keys[i]);
        foreach (batch_windows[i])
          push_window(batch_windows[i].layer, batch_windows[i].x, batch_windows[i].y, batch_windows[i].width, batch_windows[i].height);
      end
      else begin
        int tile_index;
        tile_index = 0;
        foreach (batch_windows[i]) begin
          push_window(batch_windows[i].layer, batch_windows[i].x, batch_windows[i].y, batch_windows[i].width, batch_windows[i].height);
          if (tile_index < keys.size()) begin
            push_batch_tile(keys[tile_index]);
            tile_index++;
          end
        end
        for (int i = tile_index; i < keys.size(); i++)
          push_batch_tile(keys[i]);
      end
      batch_windows.delete();
      batch_readers.delete();
      batch_slot_key.delete();
      batch_data.delete();
      batch_segments = 0;
      wait_idle(what);
    endtask

    task automatic run_plans(plan_t plans [$], string what);
      foreach (plans[i]) begin
        if (!batch_fits(plans[i]))
          batch_run(what);
        batch_add(plans[i]);
      end
      batch_run(what);
    endtask

    function automatic plan_t plan(int layer, int x, int y, int width, int height);
      plan_t result;
      result.layer = layer;
      result.x = x;
      result.y = y;
      result.width = width;
      result.height = height;
      return result;
    endfunction

    function automatic plan_t random_plan(int layer, int margin);
      return plan(layer,
                  pick(-margin, model.map_width[layer] + margin - 1),
                  pick(-margin, model.map_height[layer] + margin - 1),
                  pick(1, 8), pick(1, 8));
    endfunction

    // Readers of each tile for a list of windows on the current configuration
    function automatic void count_readers(plan_t plans [$], ref int readers [int]);
      foreach (plans[i]) begin
        int txs [$];
        int tys [$];
        covered_tiles(plans[i].x, plans[i].y, plans[i].width, plans[i].height,
                      model.map_width[plans[i].layer], model.map_height[plans[i].layer], txs, tys);
        foreach (txs[j]) begin
          int key;
          key = tile_key(plans[i].layer, txs[j], tys[j]);
          if (readers.exists(key))
            readers[key]++;
          else
            readers[key] = 1;
        end
      end
    endfunction

    function automatic bit plan_fits(plan_t candidate, ref int readers [int]);
      int txs [$];
      int tys [$];
      covered_tiles(candidate.x, candidate.y, candidate.width, candidate.height,
                    model.map_width[candidate.layer], model.map_height[candidate.layer], txs, tys);
      foreach (txs[j]) begin
        int key;
        key = tile_key(candidate.layer, txs[j], tys[j]);
        if (readers.exists(key) && readers[key] >= 15)
          return 0;
      end
      foreach (txs[j]) begin
        int key;
        key = tile_key(candidate.layer, txs[j], tys[j]);
        if (readers.exists(key))
          readers[key]++;
        else
          readers[key] = 1;
      end
      return 1;
    endfunction

    // START OF EVERY RUN
    task automatic start_run(longint cycles);
      watchdog_cycles = inject == "watchdog" ? 3000 : cycles;
      set_traffic(0, 0, 0, 100);
      kind_weights = '{1, 2, 3, 1, 3};
      batch_segment_limit = 256;
      batch_tiles_first = 0;
      checks_armed = 1;
    endtask

    task automatic start_default(longint cycles);
      start_run(cycles);
      reset_both(20.0, 8);
      reg_expect(REG_ID, ID_VALUE, "ID after reset");
      if (inject == "rule") begin
        push_tile(1, 0, 0, 1, KIND_DENSE);
        push_release(1, 0, 0);
      end
    endtask

    // Pushes the tiles and windows of the gathered batch without waiting for them
    task automatic batch_push();
      foreach (batch_readers[key])
        push_batch_tile(key);
      foreach (batch_windows[i])
        push_window(batch_windows[i].layer, batch_windows[i].x, batch_windows[i].y, batch_windows[i].width, batch_windows[i].height);
      batch_windows.delete();
      batch_readers.delete();
      batch_slot_key.delete();
      batch_data.delete();
      batch_segments = 0;
    endtask

    // A window inside one tile, at a random place in it
    function automatic plan_t plan_in_tile(int layer, int tx, int ty);
      int dx;
      int dy;
      dx = pick(0, 3);
      dy = pick(0, 3);
      return plan(layer, 4 * tx + dx, 4 * ty + dy, pick(1, 4 - dx), pick(1, 4 - dy));
    endfunction

    task automatic push_plan(plan_t window, bit release_after = 1, bit measured = 0);
      push_window(window.layer, window.x, window.y, window.width, window.height, release_after, measured);
    endtask

    // STREAMED LAYER
    // The windows go out in the order of the plan, each followed by the releases of the tiles it covers, so the
    // windows never wait for the releases of earlier windows. The writer sends the covered tiles in the order
    // of their first window and starts a tile only while the counted tiles stay within 256 segments.
    task automatic stream_layer(int layer, plan_t plans [$], bit dense, string what);
      int readers [int];
      int keys [$];
      longint base;
      longint progress;
      int idle;
      int next_tile;
      bit have_data;
      tile_data_t data;
      base = windows_accepted;
      foreach (plans[i]) begin
        int txs [$];
        int tys [$];
        push_plan(plans[i], 0);
        covered_tiles(plans[i].x, plans[i].y, plans[i].width, plans[i].height,
                      model.map_width[layer], model.map_height[layer], txs, tys);
        foreach (txs[j]) begin
          int key;
          key = tile_key(layer, txs[j], tys[j]);
          push_release(layer, txs[j], tys[j], base + i + 1);
          if (readers.exists(key))
            readers[key]++;
          else begin
            readers[key] = 1;
            keys.push_back(key);
          end
        end
      end
      foreach (keys[i])
        gate_releases_left[keys[i]] = readers[keys[i]];

      next_tile = 0;
      have_data = 0;
      progress = -1;
      idle = 0;
      while (next_tile < keys.size() || !drained()) begin
        if (next_tile < keys.size() && write_queue.size() < 16) begin
          int key;
          key = keys[next_tile];
          if (!have_data) begin
            make_tile(dense ? KIND_DENSE : pick_kind(), data);
            have_data = 1;
          end
          if (gate_segments + tile_segments(data) <= SEGMENTS) begin
            push_tile_data(layer, key & 511, (key >> 9) & 511, readers[key], data);
            gate_tile_segments[key] = tile_segments(data);
            gate_segments += tile_segments(data);
            next_tile++;
            have_data = 0;
          end
        end
        step();
        check_moving(what, progress, idle, 2000);
      end
      wait_idle(what);
      if (gate_segments != 0)
        fail($sformatf("%s: writer gate still counts %0d segments", what, gate_segments));
    endtask

    // TEST: WORKLOAD
    // Layer 0 (8 x 6 tiles) is written first. Then windows on layer 0 stream out while layer 1
    // (8 x 16 tiles) streams in, which gives the steady window. Layer 1 is read last, with
    // random hd_ready. Tile kinds are chosen so that both layers fit in the segments with no
    // release, so the writer never waits for a segment in the steady window. +workload_dense reads
    // 8x8 windows inside layer 0 and starts layer 1 with as many tiles with no zero byte as the free
    // segments hold, at most 32 so that the rest of the layer fits once layer 0 is freed. The steady
    // window then lasts only while those tiles are written.
    task automatic test_workload();
      plan_t  layer0_plans [$];
      plan_t  layer1_plans [$];
      int     readers0 [int];
      int     readers1 [int];
      int     planned_beats;
      int     budget;
      int     tiles_left;
      longint beats_before;
      longint steady_start;
      longint steady_end;
      longint wr_at_start;
      longint hd_at_start;
      bit     starved;
      bit     dense;
      int     dense_tiles;
      int     steady;
      dense = $test$plusargs("workload_dense");
      steady = 2000;
      start_default(60000);
      configure_layer(0, 32, 24, 3);
      configure_layer(1, 32, 64, 3);

      // WINDOW PLANS
      planned_beats = 0;
      while (planned_beats < 2700) begin
        plan_t candidate;
        candidate = dense ? plan(0, pick(0, 24), pick(0, 16), 8, 8) : random_plan(0, 3);
        if (plan_fits(candidate, readers0)) begin
          layer0_plans.push_back(candidate);
          planned_beats += candidate.width * candidate.height;
        end
      end
      repeat (70) begin
        plan_t candidate;
        candidate = random_plan(1, 2);
        if (plan_fits(candidate, readers1))
          layer1_plans.push_back(candidate);
      end

      // LAYER 0 TILES
      budget = 0;
      for (int ty = 0; ty < 6; ty++)
        for (int tx = 0; tx < 8; tx++) begin
          tile_data_t data;
          int key;
          key = tile_key(0, tx, ty);
          make_tile(budget < 110 ? pick_kind() : KIND_SPARSE, data);
          budget += tile_segments(data);
          push_tile_data(0, tx, ty, readers0.exists(key) ? readers0[key] : 0, data);
        end
      wait_idle("layer 0 tiles");

      // STEADY WINDOW
      foreach (layer0_plans[i])
        push_plan(layer0_plans[i]);
      step(24);
      budget = 256 - model.used_segments();
      tiles_left = 128;
      dense_tiles = budget / 5 < 32 ? budget / 5 : 32;
      if (dense)
        steady = 16 * (dense_tiles - 1);
      for (int ty = 0; ty < 16; ty++)
        for (int tx = 0; tx < 8; tx++) begin
          tile_data_t data;
          int key;
          key = tile_key(1, tx, ty);
          if (dense)
            make_tile(128 - tiles_left < dense_tiles ? KIND_DENSE : KIND_SPARSE, data);
          else begin
            make_tile(budget - 5 > tiles_left ? KIND_MIXED : KIND_SPARSE, data);
            if (tile_segments(data) > budget - tiles_left + 1)
              make_tile(KIND_SPARSE, data);
          end
          budget -= tile_segments(data);
          tiles_left--;
          push_tile_data(1, tx, ty, readers1.exists(key) ? readers1[key] : 0, data);
        end
      beats_before = wr_beats;
      while (wr_beats == beats_before)
        step();
      step(8);
      steady_start = cycle;
      wr_at_start = wr_beats;
      hd_at_start = hd_beats;
      starved = 0;
      for (int i = 0; i < steady; i++) begin
        step();
        if (write_queue.size() == 0 || (request_queue.size() == 0 && model.windows.size() == 0))
          starved = 1;
      end
      steady_end = cycle;
      if (starved)
        fail("steady window ran out of queued beats or windows");
      $display("FIGURE in_rate_pct %0.2f", 100.0 * (wr_beats - wr_at_start) / (steady_end - steady_start));
      $display("FIGURE out_rate_pct %0.2f", 100.0 * (hd_beats - hd_at_start) / (steady_end - steady_start));
      $display("FIGURE steady_start_ns %0.1f", $realtime - (steady_end - steady_start) * period_ns);
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      if (dense)
        $display("workload: %0d tiles with no zero byte, steady window of %0d cycles", dense_tiles, steady);
      wait_drained("layer 0 windows");

      // LAYER 1 WINDOWS
      set_traffic(5, 5, 10, 85);
      foreach (layer1_plans[i])
        push_plan(layer1_plans[i]);
      wait_idle("layer 1 windows");
      if (model.free_segments() != 256)
        fail("workload left tiles resident");
    endtask

    // TEST: SPANNING
    // Windows that each span several tiles, with the request port kept full and hd_ready high,
    // on one resident layer (64 x 32 pixels, b = 4). Each shape is a phase of its own: the layer
    // is written with the readers of that phase's windows, the windows stream out and release
    // their tiles, and halo beats per 100 cycles are counted over a steady window that starts
    // SPAN_WARMUP cycles after the first beat. The one-tile shape is the comparison. Every beat
    // is checked against the model as in every run. +span_small adds windows of two to eight
    // beats across tile edges, whose readers last for a steady window of 1,000 cycles only.
    // +span_hold_releases holds every release of a phase until its windows have returned.
    // +span_shape=NAME runs that small shape alone. +span_column and +span_row place the first
    // pixel of every small window in its first tile.
    // +span_data=KIND writes every tile that a small window reads with one kind of data (zero,
    // sparse, half, mixed or dense) and the other tiles empty. Only 32 dense tiles fit in the
    // segments beside the rest of the layer, so the windows read at most 32 tiles, and the steady
    // window is 300 cycles after a warm-up of 50: the 15 readers of 32 tiles last no longer for
    // 2x1 windows.
    localparam int SPAN_WARMUP = 300;
    // Least no-release rate of the read path table's 3x2 row, over the table's seeds only
`ifdef TB_WINDOWS
    localparam real CORNER3X2_FLOOR = `TB_WINDOWS == 4 ? 91.7 : `TB_WINDOWS == 16 ? 91.0 : 0.0;
`else
    localparam real CORNER3X2_FLOOR = 91.7;
`endif
    int span_column = -1;
    int span_row = -1;
    int span_kind = -1;

    real span_rate;

    task automatic span_phase(string name, int width, int height, int offset_low, int offset_high,
                              int tiles_x, int tiles_y, int beat_target, int steady = 4000,
                              bit hold_releases = 0);
      plan_t  plans [$];
      int     readers [int];
      int     planned_beats;
      int     added;
      int     budget;
      int     tile_reads;
      longint beats_before;
      longint steady_start;
      longint hd_at_start;
      longint rq_at_start;
      longint port_waits;
      longint in_flight;
      bit     hold;
      tile_data_t data;
      int     warmup;
      bit     uniform;
      string  shape;
      if (steady < 4000 && $value$plusargs("span_shape=%s", shape) && shape != name)
        return;
      hold = hold_releases || $test$plusargs("span_hold_releases");
      uniform = span_kind >= 0 && steady < 4000;
      warmup = SPAN_WARMUP;
      if (uniform) begin
        warmup = 50;
        steady = 300;
      end

      // WINDOW PLANS
      // Passes in raster order over the window positions, as a layer that sweeps the map, until
      // the tiles' 15 readers are used up or the beat target is reached.
      planned_beats = 0;
      tile_reads = 0;
      added = 1;
      while (added != 0 && planned_beats < beat_target) begin
        added = 0;
        for (int ty = 0; ty < tiles_y && planned_beats < beat_target; ty++)
          for (int tx = 0; tx < tiles_x && planned_beats < beat_target; tx++) begin
            plan_t candidate;
            int txs [$];
            int tys [$];
            int column;
            int row;
            row = span_row >= 0 ? span_row : pick(offset_low, offset_high);
            column = span_column >= 0 ? span_column : pick(offset_low, offset_high);
            candidate = plan(0, 4 * tx + column, 4 * ty + row, width, height);
            if (uniform) begin
              int fresh;
              fresh = 0;
              covered_tiles(candidate.x, candidate.y, width, height, 64, 32, txs, tys);
              foreach (txs[j])
                if (!readers.exists(tile_key(0, txs[j], tys[j])))
                  fresh++;
              txs.delete();
              tys.delete();
              if (readers.size() + fresh > 32)
                continue;
            end
            if (plan_fits(candidate, readers)) begin
              covered_tiles(candidate.x, candidate.y, width, height, 64, 32, txs, tys);
              tile_reads += txs.size();
              plans.push_back(candidate);
              planned_beats += width * height;
              added++;
            end
          end
      end

      // TILES
      // Kinds drawn as in the batches, and sparse where the segment budget asks for it
      budget = 256;
      for (int ty = 0; ty < 8; ty++)
        for (int tx = 0; tx < 16; tx++) begin
          int key;
          key = tile_key(0, tx, ty);
          if (uniform)
            make_tile(readers.exists(key) ? span_kind : KIND_ZERO, data);
          else
            make_tile(pick_kind(), data);
          if (tile_segments(data) > budget - (127 - 16 * ty - tx)) begin
            if (uniform)
              fail($sformatf("spanning %s: the segments cannot hold tile (%0d, %0d)", name, tx, ty));
            make_tile(KIND_SPARSE, data);
          end
          budget -= tile_segments(data);
          push_tile_data(0, tx, ty, readers.exists(key) ? readers[key] : 0, data);
        end
      wait_idle({"spanning tiles ", name});

      // STEADY WINDOW
      foreach (plans[i])
        push_plan(plans[i], !hold);
      beats_before = hd_beats;
      while (hd_beats == beats_before)
        step();
      step(warmup);
      steady_start = cycle;
      hd_at_start = hd_beats;
      rq_at_start = windows_accepted;
      port_waits = 0;
      in_flight = 0;
      for (int i = 0; i < steady; i++) begin
        step();
        if (request_queue.size() == 0)
          fail($sformatf("spanning %s: request port ran dry in the steady window (%0d windows, %0d beats planned)",
                         name, plans.size(), planned_beats));
        if (rq_valid && !rq_ready)
          port_waits++;
        in_flight += model.windows.size();
      end
      span_rate = 100.0 * (hd_beats - hd_at_start) / (cycle - steady_start);
      $display("FIGURE span_%s_rate_pct %0.2f", name, span_rate);
      $display("spanning %s: %0dx%0d pixels, %0d windows (%0d tile reads, %0d beats) planned, steady window cycles %0d to %0d: %0d beats, %0d windows accepted, request port waiting %0.1f%% of cycles, %0.2f windows in flight on average",
               name, width, height, plans.size(), tile_reads, planned_beats, steady_start, cycle,
               hd_beats - hd_at_start, windows_accepted - rq_at_start, 100.0 * port_waits / steady,
               1.0 * in_flight / steady);
      if (hold) begin
        wait_drained({"spanning windows before their releases ", name});
        foreach (plans[i]) begin
          int txs [$];
          int tys [$];
          covered_tiles(plans[i].x, plans[i].y, width, height, 64, 32, txs, tys);
          foreach (txs[j])
            push_release(0, txs[j], tys[j]);
        end
      end
      wait_idle({"spanning windows ", name});
      if (model.free_segments() != 256)
        fail({"spanning left tiles resident after ", name});
    endtask

    task automatic test_spanning();
      string data;
      start_default(400000);
`ifdef TB_WINDOWS
      $display("spanning: WINDOWS = %0d", `TB_WINDOWS);
`else
      $display("spanning: WINDOWS at the design's default");
`endif
      configure_layer(0, 64, 32, 4);
      // name, width, height, offset range within the first tile, window positions in tiles, beat target
      span_phase("tile1x1", 4, 4, 0, 0, 16, 8, 9000);   // one tile, the comparison
      span_phase("tiles2x2", 4, 4, 1, 3, 15, 7, 9000);  // 4x4 pixels across a tile corner: 2x2 tiles
      span_phase("halo3x3", 6, 6, 3, 3, 14, 6, 9000);   // a tile and a one-pixel halo: 3x3 tiles
      span_phase("tiles8x8", 8, 8, 1, 3, 14, 6, 12000); // 8x8 pixels, the largest window: 3x3 tiles
      if ($test$plusargs("span_small")) begin
        void'($value$plusargs("span_column=%d", span_column));
        void'($value$plusargs("span_row=%d", span_row));
        if ($value$plusargs("span_data=%s", data)) begin
          case (data)
            "zero":   span_kind = KIND_ZERO;
            "sparse": span_kind = KIND_SPARSE;
            "half":   span_kind = KIND_HALF;
            "mixed":  span_kind = KIND_MIXED;
            "dense":  span_kind = KIND_DENSE;
            default:  fail({"spanning: unknown +span_data=", data});
          endcase
        end
        span_phase("corner2x2", 2, 2, 3, 3, 15, 7, 9000, 1000); // 2x2 pixels on a tile corner: 2x2 tiles
        span_phase("edge1x2", 1, 2, 3, 3, 16, 7, 9000, 1000);   // 1x2 pixels across a row edge: 2 tiles
        span_phase("column1x8", 1, 8, 1, 3, 16, 6, 9000, 1000); // 1x8 pixels: 3 tiles in a column
        span_phase("edge2x1", 2, 1, 3, 3, 15, 8, 9000, 1000);   // 2x1 pixels across a column edge: 2 tiles
        span_phase("corner2x4", 2, 4, 3, 3, 15, 7, 9000, 1000); // 2x4 pixels on a tile corner: 2x2 tiles
        span_phase("corner3x2", 3, 2, 3, 3, 15, 7, 9000, 1000); // 3x2 pixels on a tile corner: 2x2 tiles
        span_phase("corner4x2", 4, 2, 3, 3, 15, 7, 9000, 1000); // 4x2 pixels on a tile corner: 2x2 tiles
        span_phase("row8x1", 8, 1, 1, 3, 14, 8, 9000, 1000);    // 8x1 pixels: 3 tiles in a row
      end
    endtask

    // TEST: LATENCY
    // Tiles get one reader more than their windows, and every tile is released once more at the end.
    task automatic test_latency();
      plan_t  plans [$];
      int     readers [int];
      int     budget;
      tile_data_t data;
      start_default(60000);
      configure_layer(0, 64, 32, 4);

      // EVERY WINDOW SIZE, AND PIXEL 3 OF A DENSE ROW
      for (int height = 1; height <= 8; height++)
        for (int width = 1; width <= 8; width++) begin
          plan_t candidate;
          do begin
            candidate = plan(0, pick(0, 63), pick(0, 31), width, height);
            if (chance(33))
              candidate.x = 4 * pick(0, 15) + 3;
          end while (!plan_fits(candidate, readers));
          plans.push_back(candidate);
        end
      for (int row = 0; row < 4; row++) begin
        plan_t candidate;
        candidate = plan(0, 4 * 5 + 3, 4 * 3 + row, 1, 1);
        if (plan_fits(candidate, readers))
          plans.push_back(candidate);
      end
      // Dense tiles where the budget allows, so that all 128 tiles fit in the segments
      budget = 256 - 5;
      for (int ty = 0; ty < 8; ty++)
        for (int tx = 0; tx < 16; tx++) begin
          int key;
          key = tile_key(0, tx, ty);
          if (tx == 5 && ty == 3)
            make_tile(KIND_DENSE, data);
          else begin
            make_tile(chance(30) ? KIND_DENSE : KIND_MIXED, data);
            if (tile_segments(data) > budget - (127 - 16 * ty - tx))
              make_tile(KIND_SPARSE, data);
            budget -= tile_segments(data);
          end
          push_tile_data(0, tx, ty, readers.exists(key) ? readers[key] + 1 : 1, data);
        end
      wait_idle("latency tiles");
      foreach (plans[i]) begin
        push_plan(plans[i], 0, 1);
        wait_accepted(windows_accepted + 1, "latency window");
        wait_window_done(last_window, "latency window");
        step(8);
      end
      $display("FIGURE first_beat_cycles %0d", latency_max);
      $display("latency: %0d windows measured", latency_count);

      // RELEASES
      foreach (plans[i]) begin
        int txs [$];
        int tys [$];
        covered_tiles(plans[i].x, plans[i].y, plans[i].width, plans[i].height, 64, 32, txs, tys);
        foreach (txs[j])
          push_release(0, txs[j], tys[j]);
      end
      for (int ty = 0; ty < 8; ty++)
        for (int tx = 0; tx < 16; tx++)
          push_release(0, tx, ty);
      wait_idle("latency releases");

      close_sweep();

      // SMALL WINDOWS BACK TO BACK
      // Every window but the one being walked has its later headers looked up ahead. This draw of 3x2
      // windows on tile corners, with their releases held, is checked against the least of the read
      // path table's 3x2 row.
      span_phase("corner3x2", 3, 2, 3, 3, 15, 7, 9000, 1000, 1);
      if (CORNER3X2_FLOOR == 0.0)
        $display("latency: the 3x2 rate is not checked, since the read path table gives no figure at this WINDOWS");
      else if (span_rate < CORNER3X2_FLOOR)
        fail($sformatf("latency: 3x2 windows on tile corners returned %0.2f beats per 100 cycles, under %0.1f",
                       span_rate, CORNER3X2_FLOOR));
    endtask

    // The close of a tile landing around the lookup of a window on it. The last beat of the tile
    // is placed from 16 cycles before to 4 cycles after the request, which puts the close in each
    // of the cycles 0 to 4 after the request for any write pipeline of 2 to 16 cycles.
    task automatic close_sweep(int first = -16, int last = 4);
      tile_data_t data;
      int deltas [$];
      string message;
      for (int delta = first; delta <= last; delta++) begin
        int tx;
        int ty;
        longint base;
        window_record window;
        tx = (delta - first) % 16;
        ty = (delta - first) / 16;
        make_tile(chance(50) ? KIND_DENSE : KIND_HALF, data);
        push_tile_data(0, tx, ty, 1, data, 0, 15);
        wait_written("close sweep");
        step(4);
        base = windows_accepted;
        fork
          begin
            step(delta < 0 ? 0 : delta);
            push_tile_data(0, tx, ty, 1, data, 15, 1);
          end
          begin
            step(delta < 0 ? -delta : 0);
            push_plan(plan_in_tile(0, tx, ty));
          end
        join
        wait_accepted(base + 1, "close sweep window");
        window = last_window;
        wait_written("close sweep last beat");
        deltas.push_back(int'(last_wr_cycle - window.accept_cycle));
        wait_window_done(window, $sformatf("close sweep, last beat %0d cycles from the request", last_wr_cycle - window.accept_cycle));
        wait_drained("close sweep");
      end
      wait_idle("close sweep");
      message = "";
      foreach (deltas[i])
        message = {message, $sformatf(" %0d", deltas[i])};
      $display("close sweep: last beat at%s cycles from the request", message);
    endtask

    // TEST: EDGES
    task automatic test_edges();
      plan_t plans [$];
      int widths [4];
      int heights [4];
      start_default(60000);
      widths = '{13, 6, 1, 2047};
      heights = '{10, 19, 1, 5};
      configure_layer(0, widths[0], heights[0], 2);
      configure_layer(1, widths[1], heights[1], 3);
      configure_layer(2, widths[2], heights[2], 4);
      configure_layer(3, widths[3], heights[3], 4);
      set_traffic(10, 10, 10, 80);

      // EVERY SIZE AT THE CORNERS
      for (int layer = 0; layer < 3; layer++)
        for (int height = 1; height <= 8; height++)
          for (int width = 1; width <= 8; width++)
            case (pick(0, 4))
              0: plans.push_back(plan(layer, pick(-width, 0), pick(-height, 0), width, height));
              1: plans.push_back(plan(layer, widths[layer] - pick(1, width), pick(-height, 0), width, height));
              2: plans.push_back(plan(layer, pick(-width, 0), heights[layer] - pick(1, height), width, height));
              3: plans.push_back(plan(layer, widths[layer] - pick(1, width), heights[layer] - pick(1, height), width, height));
              default: plans.push_back(plan(layer, pick(-width, widths[layer]), pick(-height, heights[layer]), width, height));
            endcase

      // OUTSIDE THE MAP
      plans.push_back(plan(0, -2048, -2048, 8, 8));
      plans.push_back(plan(0, 2047, 2047, 8, 8));
      plans.push_back(plan(0, -8, 0, 8, 8));
      plans.push_back(plan(0, 13, 0, 8, 8));
      plans.push_back(plan(0, 0, 10, 8, 8));
      plans.push_back(plan(1, 2040, -3, 8, 8));
      plans.push_back(plan(2, 1, 1, 8, 8));
      plans.push_back(plan(2, -2048, 2047, 1, 1));

      // FAR EDGE OF A WIDE MAP
      plans.push_back(plan(3, 2040, 0, 8, 6));
      plans.push_back(plan(3, 2044, 2, 8, 8));
      plans.push_back(plan(3, -3, -3, 8, 8));
      plans.push_back(plan(3, 1021, 1, 8, 3));
      run_plans(plans, "edge windows");
    endtask

    // TEST: WRITING
    task automatic test_writing();
      tile_data_t data;
      start_default(200000);
      configure_layer(0, 32, 80, 3);
      configure_layer(1, 32, 32, 3);
      configure_layer(2, 32, 32, 3);

      // WINDOW ON A TILE BEING WRITTEN
      for (int split = 1; split < 16; split += 7) begin
        make_tile(KIND_MIXED, data);
        set_traffic(0, 0, 0, 100);
        push_tile_data(0, 1, 1, 2, data, 0, split);
        wait_written("tile before its window");
        push_window(0, 4, 4, 4, 4);
        push_plan(plan_in_tile(0, 1, 1));
        step(30);
        set_traffic(60, 0, 0, 100);
        push_tile_data(0, 1, 1, 2, data, split, 16 - split);
        wait_idle("window on a tile being written");
      end

      // SLOT REUSE
      // Rows 3 and 19 share slots at b = 3, so the second tile waits for the first to be freed.
      set_traffic(20, 10, 10, 70);
      for (int round = 0; round < 6; round++) begin
        int first_row;
        int second_row;
        first_row = round % 2 ? 19 : 3;
        second_row = round % 2 ? 3 : 19;
        push_tile(0, 2, first_row, 1, pick_kind());
        push_plan(plan_in_tile(0, 2, first_row));
        push_tile(0, 2, second_row, 2, pick_kind());
        push_window(0, 8, 4 * second_row, 4, 4);
        push_plan(plan_in_tile(0, 2, second_row));
        wait_idle("slot reuse");
      end

      last_word_case();
      equal_coordinates_case();
      nine_word_rows();

      // EVERY SLOT AT EVERY STRIPE
      for (int stripe = 2; stripe <= 4; stripe++)
        slot_sweep(stripe);
    endtask

    // Both layer parities at one stripe setting. Tile (x, y + rows) shares the slot of (x, y).
    // Each slot holds a tile while a zero-reader tile for it waits at the writer, takes the
    // next tile at once after that tile's close, and is looked up after a clear that left a
    // tile in it, before the next tile of those coordinates arrives.
    task automatic slot_sweep(int stripe);
      int columns;
      int rows;
      columns = 1 << stripe;
      rows = 1 << (7 - stripe);
      set_traffic(0, 0, 0, 100);
      wait_idle("traffic before the slot sweep");
      reg_write(REG_CTRL, 1);
      configure_layer(0, 4 * columns, 8 * rows, stripe);
      configure_layer(1, 4 * columns, 8 * rows, stripe);

      for (int parity = 0; parity < 2; parity++) begin
        // ONE TILE IN EVERY SLOT
        for (int ty = 0; ty < rows; ty++)
          for (int tx = 0; tx < columns; tx++)
            push_tile(parity, tx, ty, 1, KIND_SPARSE);
        wait_idle($sformatf("slot sweep, b = %0d, layer %0d: a tile in every slot", stripe, parity));

        // ZERO-READER TILE WAITS, NEXT TILE FOLLOWS ITS CLOSE
        for (int ty = 0; ty < rows; ty++)
          for (int tx = 0; tx < columns; tx++) begin
            push_tile(parity, tx, ty + rows, 0, KIND_SPARSE);
            step(24);
            if (write_queue.size() < 8)
              fail($sformatf("slot sweep, b = %0d: tile (%0d, %0d, %0d) written while slot %0d holds (%0d, %0d)",
                             stripe, parity, tx, ty + rows, model.slot_of(parity, tx, ty), tx, ty));
            push_plan(plan_in_tile(parity, tx, ty));
            push_tile(parity, tx, ty, 1, KIND_SPARSE);
            wait_written($sformatf("slot sweep, b = %0d: tile (%0d, %0d, %0d) after a zero-reader tile of its slot",
                                   stripe, parity, tx, ty));
          end
        wait_idle($sformatf("slot sweep, b = %0d, layer %0d: every slot reused", stripe, parity));

        // CLEAR WITH EVERY SLOT HELD
        // The windows are looked up before their tiles arrive, so a slot still closed after
        // the clear returns the old tile's beats, which the model counts as too early.
        reg_write(REG_CTRL, 1);
        wait_idle($sformatf("slot sweep, b = %0d, layer %0d: clear", stripe, parity));
        for (int first = 0; first < rows * columns; first += 4) begin
          for (int n = first; n < first + 4; n++)
            push_window(parity, 4 * (n % columns), 4 * (n / columns), 4, 4);
          step(30);
          for (int n = first; n < first + 4; n++)
            push_tile(parity, n % columns, n / columns, 1, KIND_SPARSE);
          wait_drained($sformatf("slot sweep, b = %0d: windows after a clear", stripe));
        end
        wait_idle($sformatf("slot sweep, b = %0d, layer %0d: every slot after a clear", stripe, parity));
      end
    endtask

    // Tile T ends with an all-zero row, so its last word is that row's mask word. Rows of 48, 48
    // and 32 nonzero bytes make T 12 words long, so the mask word is word 11, in bank 3. A dense
    // tile P at the same coordinates, with no readers, is freed just before T, so T most likely
    // takes P's segments, and a read of word 11 before it is written returns P's bytes. Windows
    // on four dense tiles read bank 3 in every beat while T is written and its window waits.
    task automatic last_word_case();
      tile_data_t previous;
      tile_data_t last_row_zero;
      set_traffic(0, 0, 0, 100);
      for (int round = 0; round < 3; round++) begin
        for (int rx = 4; rx < 8; rx++)
          push_tile(0, rx, 0, 15, KIND_DENSE);
        wait_idle("dense tiles for bank 3");
        make_tile(KIND_DENSE, previous);
        push_tile_data(0, 0, 2, 0, previous);
        wait_idle("previous tile in the segments");
        make_row(last_row_zero, 0, 48);
        make_row(last_row_zero, 1, 48);
        make_row(last_row_zero, 2, 32);
        make_row(last_row_zero, 3, 0);
        if (tile_words(last_row_zero) != 12)
          fail("last word case: tile is not 12 words");
        for (int i = 0; i < 60; i++) begin
          push_window(0, 4 * (4 + i % 4), 1, 1, 2);
          if (i == 20 + 10 * round)
            push_window(0, 0, 8, 4, 4);
          if (i == 16 + 10 * round)
            push_tile_data(0, 0, 2, 1, last_row_zero);
        end
        wait_idle("window on a tile whose last word waits for bank 3");
      end
    endtask

    // A row of nine words has its mask word and its ninth word in one bank, and both are staged
    // in the cycle of the row's fourth pixel. Tile k opens with a row of k + 1 words, so its three
    // nine-word rows start in banks k + 1 to k + 3 and every bank meets the case. In the second
    // round windows on dense tiles read the banks while the tiles are written.
    task automatic nine_word_rows();
      tile_data_t data;
      set_traffic(0, 0, 0, 100);
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          for (int tx = 0; tx < 4; tx++)
            push_tile(0, tx, 12, 2, KIND_DENSE);
          wait_idle("dense tiles read beside the nine-word rows");
          for (int n = 0; n < 8; n++)
            push_window(0, 4 * (n % 4), 48, 4, 4);
        end
        for (int k = 0; k < 8; k++) begin
          make_row(data, 0, 16 * k);
          for (int row = 1; row < 4; row++)
            make_row(data, row, pick(113, 128));
          if (tile_words(data) != k + 28)
            fail($sformatf("nine-word rows: tile %0d is %0d words", k, tile_words(data)));
          push_tile_data(0, k, 10, 1, data);
          push_window(0, 4 * k, 40, 4, 4);
        end
        wait_idle($sformatf("nine-word rows in every bank, round %0d", round));
      end
    endtask

    // Layers 0 and 1 hold tiles with equal coordinates at the same time, and layer 2 shares
    // the slots of layer 0. Windows on layers 0 and 1 are interleaved; the layer 2 windows
    // follow every window that frees layer 0's tile (5, 5).
    task automatic equal_coordinates_case();
      set_traffic(10, 0, 10, 90);
      for (int ty = 4; ty <= 6; ty++)
        for (int tx = 4; tx <= 6; tx++)
          push_tile(0, tx, ty, tx == 5 && ty == 5 ? 4 : (tx == 5 && ty == 4 ? 3 : 2), KIND_MIXED);
      push_window(0, 17, 17, 8, 8);
      push_window(1, 20, 20, 4, 4);
      push_window(0, 20, 20, 4, 4);
      push_window(1, 20, 21, 3, 3);
      push_window(0, 21, 19, 2, 2);
      push_window(0, 22, 22, 1, 1);
      push_window(2, 20, 20, 4, 4);
      push_window(2, 21, 20, 3, 2);
      for (int ty = 4; ty <= 6; ty++)
        for (int tx = 4; tx <= 6; tx++)
          if (!(tx == 5 && ty == 5))
            push_release(0, tx, ty, windows_accepted + 1);
      push_tile(1, 5, 5, 2, KIND_DENSE);
      push_tile(2, 5, 5, 2, KIND_HALF);
      wait_idle("equal coordinates in layers 0, 1 and 2");
    endtask

    // TEST: EXHAUSTION
    task automatic test_exhaustion();
      int status;
      int free;
      longint stall_start;
      start_default(90000);
      configure_layer(0, 16, 128, 2);
      set_traffic(0, 0, 0, 100);

      // WRITER STALLS FOR SEGMENTS
      // 51 dense tiles take 255 segments, so the 52nd stalls at its first segment boundary.
      for (int t = 0; t < 56; t++)
        push_tile(0, t % 4, t / 4, 1, KIND_DENSE);
      stall_start = cycle;
      while (wr_beats == 0 || cycle - last_wr_cycle < 300) begin
        step();
        if (cycle - stall_start > 5000)
          fail("dense tiles: writer never stalled");
      end
      if (wr_beats <= 51 * 16 || wr_beats > 52 * 16 + 2)
        fail($sformatf("writer stalled after %0d beats, expected inside the 52nd dense tile", wr_beats));
      reg_read(REG_FREE_SEGMENTS, free);
      if (free != 0)
        fail($sformatf("writer stalled with FREE_SEGMENTS %0d", free));
      reg_read(REG_STATUS, status);
      if (status != 2)
        fail($sformatf("writer stalled for segments: STATUS %h, expected WRITING only", status));
      for (int t = 0; t < 56; t++)
        push_window(0, 4 * (t % 4), 4 * (t / 4), 4, 4);
      wait_idle("writer resumes after releases");

      whole_layer_at_b4();
      deadlock_case();
      low_slot_deadlock();
    endtask

    // A 3x3 layer 16 tiles wide at b = 4 with incompressible tiles. The window for output tile
    // (x, y) covers tiles x-1 to x+1 and y-1 to y+1. The writer runs ahead until the segments
    // run out and resumes as windows release.
    task automatic whole_layer_at_b4();
      plan_t plans [$];
      int readers [int];
      configure_layer(0, 64, 24, 4);
      for (int ty = 0; ty < 6; ty++)
        for (int tx = 0; tx < 16; tx++)
          plans.push_back(plan(0, 4 * tx - 1, 4 * ty - 1, 6, 6));
      count_readers(plans, readers);
      set_traffic(0, 0, 0, 100);
      for (int ty = 0; ty < 6; ty++)
        for (int tx = 0; tx < 16; tx++)
          push_tile(0, tx, ty, readers[tile_key(0, tx, ty)], KIND_DENSE);
      foreach (plans[i])
        push_plan(plans[i]);
      wait_idle("whole layer at b = 4, dense");
    endtask

    // Segments full of tiles that no window frees, and a window that waits on the stalled tile
    task automatic deadlock_case();
      int status;
      longint beats_before;
      configure_layer(0, 16, 128, 2);
      beats_before = wr_beats;
      for (int t = 0; t < 53; t++)
        push_tile(0, t % 4, t / 4, 1, KIND_DENSE);
      while (wr_beats == beats_before || cycle - last_wr_cycle < 300)
        step();
      push_window(0, 4 * 3 + 1, 4 * 12 + 1, 2, 2);
      step(100);
      reg_expect(REG_FREE_SEGMENTS, 0, "writer stalled behind tiles that no window frees");
      reg_read(REG_STATUS, status);
      if (status != 32'h7)
        fail($sformatf("rule broken: STATUS %h, expected DEADLOCK, WRITING and WINDOWS_BUSY", status));
      main_reset(10.0);
      repeat (12) @(posedge hclk);
      check_all_registers("after the reset that ends the deadlock");
      reg_expect(REG_STATUS, 0, "STATUS after the reset that ends the deadlock");
      configure_layer(0, 16, 16, 2);
      run_plans('{plan(0, 1, 1, 8, 8), plan(0, 5, 5, 8, 8)}, "traffic after the deadlock reset");
    endtask

    // The deadlock again, with the stalled tile in slot 5 of layer 0 and in slot 240 of layer 1,
    // each after two zero-reader tiles have closed there, so that the close count has bit 1 set
    // when the window looks the tile up. The deadlock holds still, so STATUS is read several times.
    task automatic low_slot_deadlock();
      int layers [2];
      int xs [2];
      int ys [2];
      layers = '{0, 1};
      xs = '{1, 0};
      ys = '{1, 28};
      for (int n = 0; n < 2; n++) begin
        int status;
        longint beats_before;
        string what;
        what = $sformatf("slot %0d", 128 * layers[n] + 4 * ys[n] + xs[n]);
        main_reset(10.0);
        repeat (12) @(posedge hclk);
        configure_layer(layers[n], 16, 128, 2);
        push_tile(layers[n], xs[n], ys[n], 0, KIND_SPARSE);
        push_tile(layers[n], xs[n], ys[n], 0, KIND_SPARSE);
        wait_idle({"two zero-reader tiles in ", what});

        // SEGMENTS FULL, STALLED TILE WAITED ON
        beats_before = wr_beats;
        for (int t = 16; t < 67; t++)
          push_tile(layers[n], t % 4, t / 4, 1, KIND_DENSE);
        push_tile(layers[n], xs[n], ys[n], 1, KIND_DENSE);
        while (wr_beats == beats_before || cycle - last_wr_cycle < 300)
          step();
        push_window(layers[n], 4 * xs[n] + 1, 4 * ys[n] + 1, 2, 2);
        step(100);
        reg_expect(REG_FREE_SEGMENTS, 0, {"writer stalled in ", what, " behind tiles that no window frees"});
        for (int poll = 0; poll < 6; poll++) begin
          reg_read(REG_STATUS, status);
          if (status != 32'h7)
            fail($sformatf("rule broken in %s: STATUS %h at read %0d, expected DEADLOCK, WRITING and WINDOWS_BUSY",
                           what, status, poll));
        end

        // RECOVERY
        main_reset(10.0);
        repeat (12) @(posedge hclk);
        check_all_registers({"after the reset that ends the deadlock in ", what});
        reg_expect(REG_STATUS, 0, {"STATUS after the reset that ends the deadlock in ", what});
      end
    endtask

    // TEST: RELEASES
    task automatic test_releases();
      tile_data_t data;
      int status;
      int resident;
      start_default(100000);
      configure_layer(0, 32, 96, 3);
      configure_layer(1, 32, 96, 3);
      configure_layer(3, 32, 96, 3);
      set_traffic(0, 0, 0, 100);

      // NOT RESIDENT
      push_release(0, 7, 7);
      wait_idle("release of a tile never written");
      expect_errors(ERROR_BAD_RELEASE, "release of a tile never written");

      // COUNT ALREADY ZERO
      push_tile(0, 1, 1, 2, KIND_HALF);
      push_window(0, 4, 4, 4, 4, 0);
      push_release(0, 1, 1, windows_accepted + 1);
      push_release(0, 1, 1, windows_accepted + 1);
      wait_idle("two releases back to back");
      push_release(0, 1, 1);
      wait_idle("third release of a tile with two readers");
      expect_errors(ERROR_BAD_RELEASE, "third release of a tile with two readers");

      // OTHER LAYER OR COORDINATES IN THE SLOT
      push_tile(1, 2, 2, 1, KIND_MIXED);
      wait_idle("tile for wrong releases");
      push_release(3, 2, 2);
      wait_idle("release with the slot's other layer");
      expect_errors(ERROR_BAD_RELEASE, "release with the slot's other layer");
      push_release(1, 2, 18);
      wait_idle("release with the slot's other coordinates");
      expect_errors(ERROR_BAD_RELEASE, "release with the slot's other coordinates");
      push_window(1, 8, 8, 4, 4);
      wait_idle("tile kept through wrong releases");

      // CLEAR WHILE A TILE IS WRITTEN
      make_tile(KIND_MIXED, data);
      push_tile_data(0, 3, 3, 1, data, 0, 5);
      wait_written("tile stopped mid-way");
      step(30);
      reg_write(REG_CTRL, 1);
      expect_errors(ERROR_CLEAR_REJECTED, "clear while a tile is written");
      push_tile_data(0, 3, 3, 1, data, 5, 11);
      push_window(0, 12, 12, 4, 4);
      wait_idle("tile after a rejected clear");

      // CLEAR WHILE A WINDOW WAITS
      push_window(0, 0, 0, 2, 2, 0);
      wait_accepted(windows_accepted + 1, "window on a tile not yet written");
      step(30);
      reg_write(REG_CTRL, 1);
      expect_errors(ERROR_CLEAR_REJECTED, "clear while a window is in flight");
      push_tile(0, 0, 0, 1, KIND_SPARSE);
      push_release(0, 0, 0);
      wait_idle("window after a rejected clear");

      // CLEAR WHILE A RELEASE WAITS
      push_tile(0, 4, 4, 1, KIND_DENSE);
      wait_idle("tile for a held release");
      hd_hold = 1;
      push_window(0, 16, 16, 4, 4, 0);
      push_release(0, 4, 4, windows_accepted + 1);
      while (release_queue.size() != 0)
        step();
      step(20);
      reg_write(REG_CTRL, 1);
      reg_read(REG_STATUS, status);
      if (status != 32'hC)
        fail($sformatf("release behind a held window: STATUS %h, expected WINDOWS_BUSY and RELEASE_BUSY", status));
      hd_hold = 0;
      wait_idle("clear while a release waits");
      expect_errors(ERROR_CLEAR_REJECTED, "clear while a release waits");

      // CLEAR WHILE IDLE
      for (int t = 0; t < 12; t++)
        push_tile(t % 2, t / 2, 5, pick(1, 15), pick_kind());
      wait_idle("tiles before a clear");
      reg_write(REG_CTRL, 1);
      reg_expect(REG_FREE_SEGMENTS, 256, "FREE_SEGMENTS after a clear");
      reg_expect(REG_RESIDENT, 0, "RESIDENT_TILES after a clear");
      reg_expect(REG_ERROR, 0, "ERROR after a clear");
      push_window(0, 0, 20, 8, 4);
      push_tile(0, 0, 5, 1, KIND_DENSE);
      push_tile(0, 1, 5, 1, KIND_DENSE);
      wait_idle("window after a clear waits for new tiles");

      // RELEASE RIGHT AFTER THE LAST REQUEST, HALO HELD
      // Tiles for the same slots wait at the writer, so a release taking effect early would
      // let them overwrite the segments before the window has read them.
      for (int round = 0; round < 4; round++) begin
        push_tile(0, 6, 6, 1, KIND_DENSE);
        push_tile(0, 7, 6, 1, KIND_HALF);
        wait_idle("tiles for a release behind held data");
        hd_hold = 1;
        request_hold = 1;
        release_hold = 1;
        push_window(0, 24 + round, 24, 8, 1 + round, 0);
        push_release(0, 6, 6, round == 0 ? 0 : windows_accepted + 1);
        push_release(0, 7, 6, round == 0 ? 0 : windows_accepted + 1);
        step();
        request_hold = 0;
        release_hold = 0;
        push_tile(0, 6, 22, 1, KIND_DENSE);
        push_tile(0, 7, 22, 1, KIND_DENSE);
        step(150);
        reg_read(REG_RESIDENT, resident);
        if (resident != 2)
          fail($sformatf("release behind held data: RESIDENT_TILES %0d, expected 2", resident));
        reg_read(REG_STATUS, status);
        if ((status & 32'hC) != 32'hC)
          fail($sformatf("release behind held data: STATUS %h, expected WINDOWS_BUSY and RELEASE_BUSY", status));
        hd_hold = 0;
        push_window(0, 24, 88, 8, 4);
        wait_idle("release right after the last request");
      end

      // RELEASE OF A TILE STILL BEING WRITTEN
      for (int split = 1; split < 16; split += 5) begin
        make_tile(KIND_MIXED, data);
        push_tile_data(0, 2, 9, 1, data, 0, split);
        wait_written("tile before its window and release");
        push_plan(plan_in_tile(0, 2, 9), 0);
        push_release(0, 2, 9, windows_accepted + 1);
        while (release_queue.size() != 0)
          step();
        step(40);
        push_tile_data(0, 2, 9, 1, data, split, 16 - split);
        wait_idle("release of a tile still being written");
      end

      working_set_example();
    endtask

    // The 3x3 layer of 16 x 12 tiles at b = 4 with no zero byte, one 6x6 window per tile in raster order,
    // each followed by the releases of the tiles it covers, and the writer held within 256 segments
    task automatic working_set_example();
      plan_t plans [$];
      configure_layer(0, 64, 48, 4);
      set_traffic(0, 0, 0, 100);
      for (int ty = 0; ty < 12; ty++)
        for (int tx = 0; tx < 16; tx++)
          plans.push_back(plan(0, 4 * tx - 1, 4 * ty - 1, 6, 6));
      stream_layer(0, plans, 1, "3x3 working set of 16 x 12 dense tiles at b = 4");
    endtask

    // TEST: RESETS
    // Offered while rst_n is low, so that each stream has a transfer waiting in the first
    // cycle after the reset. The layer 2 map is empty after a reset, so the window returns
    // zeros, and the release names a tile that is never written.
    task automatic first_cycle_traffic();
      push_tile(2, 9, 9, 1, KIND_MIXED);
      push_window(2, -2, -1, 3, 2, 0);
      push_release(3, 100, 100);
    endtask

    // The three ready outputs rise after one clk edge, and the window that first_cycle_traffic offers during
    // the reset is taken in that cycle.
    task automatic check_ready_rise(string what);
      int waited;
      waited = 0;
      while ((rise_cycle[0] < 0 || rise_cycle[1] < 0 || rise_cycle[2] < 0 || first_window_cycle < 0) && waited < 40) begin
        step();
        waited++;
      end
      if (rise_cycle[0] != rise_cycle[1] || rise_cycle[1] != rise_cycle[2] || first_window_cycle != rise_cycle[1]
          || rise_cycle[0] < 0)
        fail($sformatf("%s: wr_ready, rq_ready and rl_ready first high %0d, %0d and %0d clk edges after rst_n, window offered from the first cycle taken at edge %0d",
                       what, rise_cycle[0] - reset_low_cycle, rise_cycle[1] - reset_low_cycle,
                       rise_cycle[2] - reset_low_cycle, first_window_cycle - reset_low_cycle));
    endtask

    task automatic after_main_reset(string what);
      int data;
      int attempts;
      bit error;
      check_ready_rise(what);
      attempts = 0;
      error = 1;
      while (error) begin
        ahb_single(0, REG_ID, 0, 2, data, error);
        attempts++;
        if (attempts > 20)
          fail($sformatf("%s: AHB keeps answering ERROR after rst_n", what));
      end
      if (data != ID_VALUE)
        fail($sformatf("%s: ID reads %h", what, data));
      wait_drained(what);
      step(SETTLE_CYCLES);
      push_release(2, 9, 9);
      wait_idle(what);
      expect_errors(ERROR_BAD_RELEASE, what);
      check_all_registers(what);
    endtask

    task automatic background_traffic(int windows);
      repeat (windows) begin
        plan_t candidate;
        candidate = random_plan(pick(0, 1), 2);
        if (batch_fits(candidate))
          batch_add(candidate);
      end
      batch_push();
    endtask

    task automatic test_resets();
      int data;
      bit error;
      start_run(400000);
      checks_armed = 0;

      // BOTH AT MINIMUM LENGTH FROM POWER-UP
      #(1.0);
      checks_armed = 1;
      fork
        main_reset(10.0);
        fabric_reset(4);
        ahb_single(1, REG_LAYER_SIZE + 4, 32'h0010_0010, 2, data, error, 1);
        begin
          #(0.5);
          first_cycle_traffic();
        end
      join
      after_main_reset("both resets at minimum length from power-up");

      // MAIN RESET ALONE IN MID-TRAFFIC
      for (int round = 0; round < 4; round++) begin
        configure_layer(0, 32, 32, 3);
        configure_layer(1, 24, 40, 2);
        set_traffic(10, 10, 10, 70);
        background_traffic(30);
        step(pick(50, 600));
        fork
          main_reset(10.0 + (round % 2) * pick(0, 30));
          begin
            #(0.5);
            first_cycle_traffic();
          end
        join
        set_traffic(0, 0, 0, 100);
        after_main_reset("main reset alone in mid-traffic");
        configure_layer(0, 32, 32, 3);
        run_plans('{random_plan(0, 2), random_plan(0, 2), random_plan(0, 2), plan(0, 0, 0, 8, 8)}, "traffic after a main reset");
      end

      // FABRIC RESET ALONE IN MID-TRAFFIC
      configure_layer(1, 24, 40, 2);
      for (int round = 0; round < 4; round++) begin
        set_traffic(10, 10, 10, 70);
        background_traffic(30);
        step(pick(50, 400));
        fork
          fabric_reset(4 + round % 2);
          begin
            @(posedge hclk);
            ahb_single(1, REG_LAYER_SIZE + 12, 32'h0001_0001, 2, data, error);
            if (!ahb_aborted)
              fail("AHB write during ahb_hresetn was not cut off");
            ahb_single(1, REG_LAYER_SIZE + 8, 32'h0008_0000 + round, 2, data, error, 1);
          end
        join
        if (error)
          fail("write in the first hclk cycle after ahb_hresetn ended with ERROR");
        reg_expect(REG_LAYER_SIZE + 8, 32'h0008_0000 + round, "write in the first cycle after ahb_hresetn");
        reg_expect(REG_LAYER_SIZE + 12, 0, "write during ahb_hresetn");
        wait_idle("traffic through a fabric reset");
        check_all_registers("configuration kept through a fabric reset");
      end

      ready_phase_sweep();
      test_mode_reset();
      bridge_sweep();
      bridge_race_sweep();
      first_access_sweep();
    endtask

    // A main reset of 10 ns and more removed at eight phases of clk, with a transfer offered on each stream
    task automatic ready_phase_sweep();
      for (int phase = 0; phase < 8; phase++) begin
        step(pick(20, 60));
        fork
          begin
            #(phase * period_ns / 8.0);
            main_reset(10.0 + 1.3 * phase);
          end
          begin
            #(0.5 + phase * period_ns / 8.0);
            first_cycle_traffic();
          end
        join
        after_main_reset($sformatf("main reset of %0.1f ns at phase %0d of 8", 10.0 + 1.3 * phase, phase));
      end
    endtask

    // Waits for an hclk edge, then for the edge before one whose count is phase modulo 3. At the rated
    // clocks the three counts are the three positions of hclk against clk.
    task automatic align_hclk(int phase);
      @(posedge hclk);
      while ((hclk_count + 1) % 3 != phase)
        @(posedge hclk);
    endtask

    // Retries until the AHB slave no longer answers ERROR after a main reset
    task automatic bridge_recovered(string what);
      int data;
      int rounds;
      bit error;
      rounds = 0;
      error = 1;
      while (error) begin
        ahb_single(0, REG_ID, 0, 2, data, error);
        rounds++;
        if (rounds > 20)
          fail({what, ": AHB keeps answering ERROR after rst_n"});
      end
      if (data != ID_VALUE)
        fail($sformatf("%s: ID reads %h", what, data));
    endtask

    // BRIDGE RESET RACES
    // The bus reset alone at edges 1 to 6 of a LAYER_SIZE[3] write, which issues its request at edge 2, at each
    // phase of hclk against clk, and the main reset alone in steps of 0.25 ns from
    // edge 3 to edge 7 of an ID read, which holds its acknowledge's crossing. Each write must be applied whole
    // or not at all and each read must return ID or ERROR, and the held-field check watches every capture.
    task automatic bridge_race_sweep();
      int data;
      bit error;
      int cases;
      cases = 0;
      for (int phase = 0; phase < 3; phase++)
        for (int edge_index = 1; edge_index <= 6; edge_index++) begin
          int kept;
          int value;
          kept = model.register_idle_value(REG_LAYER_SIZE + 12);
          value = 32'h0006_0000 + 16 * phase + edge_index;
          align_hclk(phase);
          ahb_items.delete();
          ahb_items.push_back(ahb_item(1, REG_LAYER_SIZE + 12, value));
          ahb_reset_edge = edge_index;
          ahb_reset_main = 0;
          ahb_go();
          ahb_single(0, REG_ID, 0, 2, data, error, 1);
          if (error || data != ID_VALUE)
            fail($sformatf("read in the first cycle after ahb_hresetn at edge %0d: %h, error %0b", edge_index, data, error));
          reg_read(REG_LAYER_SIZE + 12, data);
          if (data != value && data != kept)
            fail($sformatf("write cut by ahb_hresetn at edge %0d, phase %0d, left LAYER_SIZE[3] at %h", edge_index, phase, data));
          model.map_width[3] = data & 12'hFFF;
          model.map_height[3] = data >> 16;
          cases++;
        end
      for (int edge_index = 3; edge_index <= 7; edge_index++)
        for (int delay = 0; delay < 10; delay++) begin
          ahb_items.delete();
          ahb_items.push_back(ahb_item(0, REG_ID));
          ahb_reset_edge = edge_index;
          ahb_reset_main = 1;
          fork
            ahb_go();
            begin
              @(main_reset_event);
              #(0.25 * delay);
              main_reset(10.0);
            end
          join
          if (!ahb_items[0].error && ahb_items[0].rdata != ID_VALUE)
            fail($sformatf("read cut by rst_n %0.2f ns after edge %0d returned %h with OKAY", 0.1 + 0.25 * delay,
                           edge_index, ahb_items[0].rdata));
          bridge_recovered("read cut by rst_n");
          cases++;
        end
      wait_idle("bridge reset races");
      $display("bridge races: %0d resets", cases);
    endtask

    // FIRST ACCESS AFTER A RESET
    // An ID read whose address phase starts k hclk edges after the edge that removes ahb_hresetn, or k edges
    // after the first hclk edge after rst_n rises, for k = 0 to 10 and three phases of the reset. IDLE transfers
    // fill the k cycles. The figures are the longest data phase of that read after each kind of reset, in hclk
    // cycles, and the last hclk edge, counted from the rise of rst_n, at which a read can start and get ERROR.
    task automatic first_access_sweep();
      int longest [3];
      int last_error;
      longest = '{0, 0, 0};
      last_error = -1;
      for (int kind = 0; kind < 3; kind++)
        for (int phase = 0; phase < 3; phase++)
          for (int k = 0; k <= 10; k++) begin
            int length;
            step(pick(10, 30));
            ahb_items.delete();
            repeat (k)
              ahb_items.push_back(ahb_item(0, REG_ID, 0, 2, HTRANS_IDLE));
            ahb_items.push_back(ahb_item(0, REG_ID));
            case (kind)
              0: begin
                @(posedge hclk);
                #(0.2 + 0.8 * phase);
                main_reset(10.0);
                ahb_go();
              end
              1: begin
                repeat (phase) @(posedge hclk);
                fork
                  fabric_reset(4);
                  ahb_go(1);
                join
              end
              default: begin
                @(posedge hclk);
                #(0.2 + 0.8 * phase);
                fork
                  main_reset(10.0);
                  fabric_reset(4);
                  ahb_go(1);
                join
              end
            endcase
            if (ahb_aborted || !ahb_items[k].done)
              fail($sformatf("first access %0d edges after reset kind %0d was not completed", k, kind));
            if (!ahb_items[k].error && ahb_items[k].rdata != ID_VALUE)
              fail($sformatf("first access %0d edges after reset kind %0d: ID reads %h", k, kind, ahb_items[k].rdata));
            length = ahb_items[k].waits + 1;
            if (length > longest[kind])
              longest[kind] = length;
            if (kind == 0 && ahb_items[k].error && k + 1 > last_error)
              last_error = k + 1;
            if (kind != 1)
              bridge_recovered("first access after a main reset");
          end
      wait_idle("first access after a reset");
      $display("FIGURE ahb_first_access_rst_n_hclk %0d", longest[0]);
      $display("FIGURE ahb_first_access_hresetn_hclk %0d", longest[1]);
      $display("FIGURE ahb_first_access_both_hclk %0d", longest[2]);
      $display("FIGURE ahb_error_last_edge_after_rst_n %0d", last_error);
    endtask

    // A main reset in mid-traffic with test_mode high. The bypass removes the two stages of the
    // rst_n synchronizer, so the ready outputs rise two clk edges sooner than after the last
    // functional main reset.
    task automatic test_mode_reset();
      longint functional_edges;
      longint bypass_edges;
      functional_edges = ready_cycle - reset_low_cycle;
      test_mode_set = 1;
      configure_layer(0, 32, 32, 3);
      set_traffic(10, 10, 10, 70);
      background_traffic(30);
      step(pick(50, 400));
      fork
        main_reset(10.0);
        begin
          #(0.5);
          first_cycle_traffic();
        end
      join
      while (ready_cycle < 0 && cycle - reset_low_cycle < 20)
        step();
      bypass_edges = ready_cycle - reset_low_cycle;
      $display("resets: ready outputs high %0d clk edges after rst_n, %0d with test_mode", functional_edges, bypass_edges);
      if (ready_cycle < 0 || bypass_edges != functional_edges - 2)
        fail($sformatf("test_mode: ready outputs high %0d edges after rst_n, %0d without test_mode", bypass_edges, functional_edges));
      // test_mode falls only once the functional synchronizer has released the reset too
      step(3);
      test_mode_set = 0;
      set_traffic(0, 0, 0, 100);
      after_main_reset("main reset in test mode");
    endtask

    // Each reset alone in every hclk cycle of a bridge write and of a bridge read, after an odd
    // and an even count of accesses. The access before the one under test is a write whose
    // replay after the reset would show: LAYER_SIZE[0] for a main reset, which must read 0 after
    // it, and the clear command for a fabric reset, which would free a tile written after it.
    task automatic bridge_sweep();
      int length;
      int data;
      bit error;
      int cases;
      reg_write(REG_CTRL, 1);
      ahb_items.delete();
      ahb_items.push_back(ahb_item(1, REG_LAYER_SIZE + 12, 32'h0002_0002));
      ahb_go();
      length = ahb_items[0].waits + 2;
      cases = 0;
      for (int fabric = 0; fabric < 2; fabric++)
        for (int write = 0; write < 2; write++)
          for (int odd = 0; odd < 2; odd++)
            for (int k = 0; k <= length + 1; k++) begin
              int value;
              int rounds;
              int kept;
              if ((bridge_accesses + 1) % 2 != odd)
                reg_read(REG_ID, data);
              if (fabric)
                reg_write(REG_CTRL, 1);
              else
                reg_write(REG_LAYER_SIZE, 32'h0004_0004 + k);
              if (fabric) begin
                push_tile(2, 1, 1, 1, KIND_HALF);
                wait_drained("tile before a fabric reset");
                step(SETTLE_CYCLES);
              end
              if (bridge_accesses % 2 != odd)
                fail("bridge sweep: access count parity");
              kept = model.register_idle_value(REG_LAYER_SIZE + 12);
              ahb_items.delete();
              ahb_items.push_back(ahb_item(write, write ? REG_LAYER_SIZE + 12 : REG_ID, 32'h0003_0000 + k));
              ahb_reset_edge = k;
              ahb_reset_main = !fabric;
              fork
                ahb_go();
                if (!fabric) begin
                  @(main_reset_event);
                  #(0.1 + 0.1 * pick(0, 20));
                  main_reset(10.0);
                end
              join
              if (!ahb_aborted && !ahb_items[0].error && !write && ahb_items[0].rdata != ID_VALUE)
                fail($sformatf("read cut by a reset in cycle %0d returned %h with OKAY", k, ahb_items[0].rdata));
              value = 32'h0005_0000 + k;
              if (fabric) begin
                ahb_single(1, REG_LAYER_SIZE + 4, value, 2, data, error, 1);
                if (error)
                  fail($sformatf("write in the first cycle after ahb_hresetn (reset in cycle %0d) ended with ERROR", k));
              end
              else begin
                rounds = 0;
                error = 1;
                while (error) begin
                  ahb_single(1, REG_LAYER_SIZE + 4, value, 2, data, error);
                  if (error)
                    value++;
                  rounds++;
                  if (rounds > 20)
                    fail("AHB keeps answering ERROR after rst_n");
                end
              end
              reg_expect(REG_LAYER_SIZE + 4, value, $sformatf("access after a reset in cycle %0d", k));
              if (fabric) begin
                reg_expect(REG_RESIDENT, 1, $sformatf("clear replayed after a fabric reset in cycle %0d", k));
                reg_read(REG_LAYER_SIZE + 12, data);
                if (write && data != 32'h0003_0000 + k && data != kept)
                  fail($sformatf("write cut by a fabric reset in cycle %0d left %h", k, data));
                if (!write && data != kept)
                  fail($sformatf("LAYER_SIZE[3] changed by a read cut by a fabric reset: %h", data));
                model.map_width[3] = data & 12'hFFF;
                model.map_height[3] = data >> 16;
                reg_expect(REG_LAYER_SIZE + 12, data, "write cut by a fabric reset applied late");
              end
              else begin
                reg_expect(REG_LAYER_SIZE, 0, $sformatf("write replayed after a main reset in cycle %0d", k));
                reg_expect(REG_LAYER_SIZE + 12, 0, $sformatf("write completed after a main reset in cycle %0d", k));
                reg_write(REG_LAYER_SIZE + 12, 32'h0002_0002);
              end
              cases++;
            end
      reg_write(REG_CTRL, 1);
      wait_idle("bridge sweep");
      $display("bridge sweep: %0d resets over %0d hclk cycles of an access", cases, length + 2);
    endtask

    // TEST: AHB
    task automatic test_ahb();
      int data;
      bit error;
      int values [5];
      int addresses [7];
      int sizes [5];
      tile_data_t tile;
      start_default(60000);

      // RESET VALUES
      check_all_registers("reset value");
      reg_expect(REG_STATUS, 0, "STATUS reset value");
      reg_expect(REG_CTRL, 0, "CTRL reads 0");

      // READ AND WRITE
      for (int n = 0; n < 4; n++) begin
        configure_layer(n, 4 * n + 5, 2048 - n, 2 + n % 3);
        reg_write(REG_LAYER_SIZE + 4*n, 32'hF000_F000 | (n << 16) | (100 + n));
        reg_expect(REG_LAYER_SIZE + 4*n, (n << 16) | (100 + n), "reserved bits of LAYER_SIZE");
      end
      reg_write(REG_ID, 32'h1234_5678);
      reg_write(REG_FREE_SEGMENTS, 0);
      reg_write(REG_RESIDENT, 32'h1FF);
      reg_write(REG_STATUS, 32'hF);
      check_all_registers("read-only registers after writes");
      reg_expect(REG_STATUS, 0, "STATUS after a write");

      // STRIPE OUTSIDE 2 TO 4
      values = '{0, 1, 5, 6, 7};
      foreach (values[i]) begin
        reg_write(REG_LAYER_STRIPE + 4 * (i % 4), values[i]);
        expect_errors(ERROR_CONFIG_REJECTED, "stripe outside 2 to 4");
      end
      check_all_registers("stripe kept after rejected writes");

      // RW1C WITH EVERY ERROR BIT
      configure_layer(0, 16, 16, 3);
      push_release(1, 1, 1);
      wait_idle("bad release for RW1C");
      make_tile(KIND_MIXED, tile);
      push_tile_data(0, 0, 0, 1, tile, 0, 6);
      wait_written("tile for a rejected clear");
      step(30);
      reg_write(REG_CTRL, 1);
      reg_write(REG_LAYER_STRIPE, 2);
      reg_write(REG_ERROR, 0);
      reg_expect(REG_ERROR, 7, "ERROR with every bit set");
      reg_write(REG_ERROR, 2);
      reg_expect(REG_ERROR, 5, "ERROR after clearing bit 1");
      reg_write(REG_ERROR, 5);
      reg_expect(REG_ERROR, 0, "ERROR after clearing bits 0 and 2");
      push_tile_data(0, 0, 0, 1, tile, 6, 10);
      push_window(0, 0, 0, 4, 4);
      wait_idle("tile after rejected commands");

      // IDLE, BUSY AND BACK-TO-BACK TRANSFERS
      ahb_items.delete();
      ahb_items.push_back(ahb_item(0, REG_ERROR, 0, 2, HTRANS_IDLE));
      ahb_items.push_back(ahb_item(0, REG_ID));
      ahb_items.push_back(ahb_item(1, REG_LAYER_SIZE + 4, 32'h0007_0009));
      ahb_items.push_back(ahb_item(0, REG_LAYER_SIZE + 4));
      ahb_items.push_back(ahb_item(0, REG_ID, 0, 2, HTRANS_BUSY));
      ahb_items.push_back(ahb_item(0, REG_LAYER_STRIPE + 4));
      ahb_items.push_back(ahb_item(0, REG_ID, 0, 2, HTRANS_NONSEQ, 0));
      ahb_items.push_back(ahb_item(0, REG_ID));
      ahb_items.push_back(ahb_item(0, 12'h018));
      ahb_items.push_back(ahb_item(0, REG_ID));
      ahb_items.push_back(ahb_item(1, 12'h040, 32'hFFFF_FFFF));
      ahb_items.push_back(ahb_item(0, REG_LAYER_SIZE + 4, 0, 1));
      ahb_items.push_back(ahb_item(0, REG_ID));
      ahb_go();
      if (ahb_items[1].error || ahb_items[1].rdata != ID_VALUE)
        fail($sformatf("read after IDLE: %h, error %0b", ahb_items[1].rdata, ahb_items[1].error));
      if (ahb_items[3].error || ahb_items[3].rdata != 32'h0007_0009)
        fail($sformatf("read right after a write: %h", ahb_items[3].rdata));
      if (ahb_items[5].error || ahb_items[5].rdata != model.stripe[1])
        fail("read after BUSY");
      if (ahb_items[7].error || ahb_items[7].rdata != ID_VALUE)
        fail("read after an unselected transfer");
      if (!ahb_items[8].error || !ahb_items[10].error || !ahb_items[11].error)
        fail("unmapped address or halfword access without ERROR");
      if (ahb_items[9].error || ahb_items[9].rdata != ID_VALUE || ahb_items[12].error || ahb_items[12].rdata != ID_VALUE)
        fail("read after an ERROR response");

      // ERROR RESPONSES
      addresses = '{12'h018, 12'h01C, 12'h040, 12'h07C, 12'hFFC, 12'h002, 12'h021};
      foreach (addresses[i]) begin
        ahb_single(i % 2, addresses[i], 32'h0001_0001, 2, data, error);
        if (!error)
          fail($sformatf("access to %h without ERROR", addresses[i]));
      end
      sizes = '{0, 1, 3, 4, 7};
      foreach (sizes[i]) begin
        ahb_single(i % 2, REG_LAYER_SIZE + 8, 32'h0001_0001, sizes[i], data, error);
        if (!error)
          fail($sformatf("access of size %0d without ERROR", sizes[i]));
      end
      check_all_registers("registers after ERROR responses");

      // MAIN DOMAIN IN RESET
      fork
        main_reset(60.0);
        begin
          #(2.0);
          repeat (2) @(posedge hclk);
          for (int i = 0; i < 3; i++) begin
            ahb_single(i % 2, REG_LAYER_SIZE + 4, 32'h0001_0001, 2, data, error);
            if (!error && rst_n == 0)
              fail("register access during rst_n without ERROR");
          end
        end
      join
      repeat (12) @(posedge hclk);
      check_all_registers("registers after a main reset");

      // CONFIGURATION WHILE A LAYER IS BUSY
      configure_layer(0, 16, 16, 3);
      configure_layer(1, 16, 16, 3);
      push_tile(0, 1, 1, 1, KIND_HALF);
      wait_drained("tile for a busy layer");
      step(SETTLE_CYCLES);
      reg_write(REG_LAYER_SIZE, 32'h0020_0020);
      expect_errors(ERROR_CONFIG_REJECTED, "size of a layer with a tile");
      reg_write(REG_LAYER_STRIPE, 4);
      expect_errors(ERROR_CONFIG_REJECTED, "stripe of a layer with a tile");
      configure_layer(1, 20, 12, 4);
      push_window(1, 0, 0, 2, 2, 0);
      wait_accepted(windows_accepted + 1, "window on a tile not yet written");
      step(20);
      reg_write(REG_LAYER_SIZE + 4, 32'h0020_0020);
      expect_errors(ERROR_CONFIG_REJECTED, "size of a layer with a window");
      push_tile(1, 0, 0, 1, KIND_DENSE);
      push_release(1, 0, 0);
      push_window(0, 4, 4, 2, 2);
      wait_idle("busy layers drained");
      configure_layer(0, 40, 8, 2);
      configure_layer(1, 8, 40, 4);

      data_phase_in_traffic();
    endtask

    // DATA PHASE IN TRAFFIC
    // Single and back-to-back register accesses while every stream is busy. Prints the longest data phase
    // in hclk cycles, from the edge that ends the address phase to the edge with HREADYOUT high.
    task automatic data_phase_in_traffic();
      int longest;
      int addresses [5];
      longest = 0;
      addresses = '{REG_ID, REG_STATUS, REG_FREE_SEGMENTS, REG_RESIDENT, REG_LAYER_STRIPE + 12};
      configure_layer(0, 32, 32, 3);
      configure_layer(1, 24, 40, 2);
      set_traffic(10, 10, 10, 70);
      for (int round = 0; round < 6; round++) begin
        background_traffic(30);
        for (int i = 0; i < 20; i++) begin
          ahb_items.delete();
          repeat (round % 2 ? pick(2, 5) : 1) begin
            if (chance(25))
              ahb_items.push_back(ahb_item(1, REG_LAYER_STRIPE + 12, 3));
            else
              ahb_items.push_back(ahb_item(0, addresses[pick(0, 4)]));
          end
          ahb_go();
          foreach (ahb_items[n]) begin
            if (ahb_items[n].error)
              fail($sformatf("register access in traffic to %h ended with ERROR", ahb_items[n].address));
            if (ahb_items[n].address == REG_ID && !ahb_items[n].write && ahb_items[n].rdata != ID_VALUE)
              fail($sformatf("ID read in traffic returned %h", ahb_items[n].rdata));
            if (ahb_items[n].waits + 1 > longest)
              longest = ahb_items[n].waits + 1;
          end
        end
        wait_idle("register accesses in traffic");
      end
      $display("FIGURE ahb_data_phase_hclk %0d", longest);
    endtask

    // TEST: LAYERS
    task automatic test_layers();
      plan_t plans [$];
      start_default(60000);

      // OVERLAPPING LAYERS OF DIFFERENT WIDTHS
      configure_layer(0, 40, 16, 4);
      configure_layer(1, 20, 16, 3);
      set_traffic(10, 10, 10, 80);
      for (int i = 0; i < 60; i++) begin
        plan_t candidate;
        candidate = random_plan(i % 2, 3);
        if (batch_fits(candidate))
          batch_add(candidate);
      end
      foreach (batch_readers[key])
        push_batch_tile(key);
      batch_readers.delete();
      wait_written("tiles of two layers");
      step(SETTLE_CYCLES);
      reg_write(REG_LAYER_SIZE, 32'h0010_0010);
      reg_write(REG_LAYER_STRIPE + 4, 2);
      batch_push();
      wait_idle("overlapping layers of different widths");
      expect_errors(ERROR_CONFIG_REJECTED, "configuration of busy layers");
      configure_layer(0, 12, 20, 2);
      configure_layer(1, 36, 8, 4);
      for (int i = 0; i < 40; i++)
        plans.push_back(random_plan(i % 2, 3));
      run_plans(plans, "layers after a configuration change");

      five_layer_sequence();
    endtask

    // Layers 0, 1, 2, 3 and 0 again, each read after the one before, with a small last map.
    // The next image's window on layer 0 tile (0, 0) comes after the last release of the older
    // tile (0, 0) was accepted, while that release still waits for a held window.
    task automatic five_layer_sequence();
      int sizes [4];
      plan_t plans [$];
      longint releases_before;
      sizes = '{24, 16, 12, 8};
      for (int n = 0; n < 4; n++)
        configure_layer(n, sizes[n], sizes[n], 3);
      set_traffic(5, 5, 5, 90);
      for (int n = 0; n < 4; n++) begin
        plans.delete();
        for (int i = 0; i < 12; i++)
          plans.push_back(random_plan(n, 2));
        run_plans(plans, $sformatf("layer %0d of the sequence", n));
      end

      set_traffic(0, 0, 0, 100);
      push_tile(0, 0, 0, 1, KIND_DENSE);
      push_tile(0, 1, 0, 1, KIND_DENSE);
      push_tile(3, 0, 0, 1, KIND_HALF);
      wait_idle("older tile (0, 0) of layer 0");
      hd_hold = 1;
      push_window(0, 0, 0, 8, 4, 0);
      push_window(3, 0, 0, 4, 4, 0);
      releases_before = releases_accepted;
      push_release(0, 0, 0, windows_accepted + 1);
      push_release(0, 1, 0, windows_accepted + 1);
      while (releases_accepted == releases_before)
        step();
      push_window(0, 1, 1, 3, 3);
      step(60);
      hd_hold = 0;
      push_release(3, 0, 0);
      push_tile(0, 0, 0, 1, KIND_MIXED);
      wait_idle("next image's layer 0 tile (0, 0)");
    endtask

    // TEST: ORDERING
    task automatic test_ordering();
      start_default(80000);
      configure_layer(0, 32, 96, 3);
      configure_layer(2, 32, 96, 3);
      set_traffic(0, 0, 0, 100);

      // WINDOW ON A SLOT HELD BY ANOTHER TILE
      push_tile(0, 1, 1, 1, KIND_HALF);
      wait_idle("tile holding the slot");
      push_window(0, 4, 4, 4, 4);
      push_window(0, 4, 68, 4, 4);
      push_window(2, 4, 4, 4, 4);
      push_tile(0, 1, 17, 1, KIND_DENSE);
      push_tile(2, 1, 1, 1, KIND_DENSE);
      wait_idle("window on a slot held by another tile");

      // RELEASE AND WINDOW ON ONE TILE IN ONE CYCLE
      for (int round = 0; round < 4; round++) begin
        push_tile(0, 3, 3, 1, KIND_MIXED);
        wait_drained("tile for a same-cycle release");
        step(SETTLE_CYCLES);
        hd_hold = round % 2;
        request_hold = 1;
        release_hold = 1;
        push_plan(plan_in_tile(0, 3, 3), 0);
        push_release(0, 3, 3);
        step();
        request_hold = 0;
        release_hold = 0;
        step(10 + 20 * round);
        if (last_rq_cycle != last_rl_cycle)
          $display("ordering: window and release taken %0d cycles apart", last_rl_cycle - last_rq_cycle);
        hd_hold = 0;
        push_tile(0, 3, 19, 1, KIND_MIXED);
        push_window(0, 12, 76, 4, 4);
        wait_idle("release and window in one cycle");
      end

      // BACK-TO-BACK RELEASES AND A FIRST BEAT ON A BUSY SLOT
      push_tile(0, 5, 5, 3, KIND_DENSE);
      push_window(0, 20, 20, 4, 4, 0);
      push_release(0, 5, 5, windows_accepted + 1);
      push_release(0, 5, 5, windows_accepted + 1);
      push_release(0, 5, 5, windows_accepted + 1);
      push_tile(0, 5, 21, 1, KIND_DENSE);
      push_window(0, 20, 84, 4, 4);
      wait_idle("three releases back to back");

      // RELEASE BEHIND A WINDOW IN THE PORT REGISTER
      // Tile (1, 16) waits for the slot of (1, 0). Its window and three more fill the window
      // slots, and a window that does not cover tile (1, 0) waits in the port register, older
      // than the release of (1, 0) that everything waits for. The port window lies on tile (0, 0)
      // and ends short of tile 1 in rounds 0 to 3, and lies on tile (1, 4) and (1, 8), in the
      // column of (1, 0) but four and eight tile rows below it, in rounds 4 and 5.
      for (int round = 0; round < 6; round++) begin
        int start_x;
        int port_tx;
        int port_ty;
        start_x = round % 2 ? 1 : 0;
        port_tx = round < 4 ? 0 : 1;
        port_ty = round < 4 ? 0 : 4 * (round - 3);
        push_tile(0, 1, 0, 1, KIND_HALF);
        push_tile(0, port_tx, port_ty, 1, KIND_HALF);
        for (int tx = 2; tx < 5; tx++)
          push_tile(0, tx, 1, 1, KIND_SPARSE);
        wait_idle("tiles for a release behind the port register");
        push_tile(0, 1, 16, 1, KIND_DENSE);
        push_window(0, 4, 0, 4, 4, 0);
        push_window(0, 4, 64, 4, 4);
        for (int tx = 2; tx < 5; tx++)
          push_window(0, 4 * tx, 4, 4, 4);
        push_window(0, 4 * port_tx + start_x, 4 * port_ty + round % 4, 4 - start_x - round % 3, 1);
        push_release(0, 1, 0, windows_accepted + 6);
        wait_idle("release behind a window in the port register");
      end

      model_cases();

      // RELEASE OF A TILE THAT THE OLDEST WINDOW HAS READ
      // Window W covers tiles above tile B, and B waits at the writer for the slot of tile C,
      // which an earlier window reads. The releases of W's tiles above B are taken before the
      // release of C, so they must take effect once W has read those tiles, while W still waits
      // for B. W covers one tile, three tiles and two tile rows above B in the three rounds.
      configure_layer(0, 32, 96, 3);
      for (int round = 0; round < 3; round++) begin
        plan_t window;
        int txs [$];
        int tys [$];
        int b_row;
        case (round)
          0: window = plan(0, 12, 6, 2, 4);
          1: window = plan(0, 13, 4, 8, 8);
          default: window = plan(0, 12, 3, 1, 8);
        endcase
        covered_tiles(window.x, window.y, window.width, window.height, 32, 96, txs, tys);
        b_row = tys[tys.size() - 1];
        push_tile(0, 3, b_row + 16, 1, KIND_HALF);
        foreach (txs[i])
          if (!(txs[i] == 3 && tys[i] == b_row))
            push_tile(0, txs[i], tys[i], 1, KIND_MIXED);
        wait_idle("tiles around a release that the oldest window has read");
        push_window(0, 12, 4 * (b_row + 16), 4, 4, 0);
        push_plan(window, 0);
        foreach (txs[i])
          if (tys[i] != b_row)
            push_release(0, txs[i], tys[i], windows_accepted + 2);
        push_release(0, 3, b_row + 16, windows_accepted + 2);
        foreach (txs[i])
          if (tys[i] == b_row)
            push_release(0, txs[i], tys[i], windows_accepted + 2);
        push_tile(0, 3, b_row, 1, KIND_DENSE);
        wait_idle("release of a tile that the oldest window has read");
      end

      releases_ahead_of_windows();
    endtask

    // RELEASES THAT FREE NOTHING BEHIND WINDOWS
    // Layer 0 is 64 x 64 pixels at b = 3, so U = (0, 0) and V = (8, 0) share slot 0 and T = (0, 1) is in slot 8.
    // The releases follow the last window at the port's own rate, as from a reading layer whose release
    // port lags its request port. A release that leaves a reader must not wait for W2, which waits for U,
    // which waits for the slot that V's release frees.
    task automatic releases_ahead_of_windows();
      longint base;
      longint releases_before;
      configure_layer(0, 64, 64, 3);
      set_traffic(0, 0, 0, 100);

      // T RESIDENT WITH TWO READERS
      push_tile(0, 0, 1, 2, KIND_MIXED);
      push_tile(0, 8, 0, 1, KIND_MIXED);
      wait_idle("T and V before the releases ahead of W2");
      push_tile(0, 0, 0, 1, KIND_DENSE);
      step(30);
      if (write_queue.size() < 8)
        fail($sformatf("U written while V holds slot 0: %0d beats left", write_queue.size()));
      base = windows_accepted;
      push_window(0, 0, 4, 1, 1, 0);
      push_window(0, 32, 0, 1, 1, 0);
      push_window(0, 0, 3, 1, 2, 0);
      push_release(0, 0, 1, base + 3);
      push_release(0, 8, 0, base + 3);
      push_release(0, 0, 1, base + 3);
      push_release(0, 0, 0, base + 3);
      wait_moving("releases of T, V, T and U offered from the cycle after W2");
      case_end("releases of T, V, T and U after W2");

      // T NOT YET WRITTEN
      push_tile(0, 8, 0, 1, KIND_MIXED);
      wait_idle("V before the release of a tile not yet written");
      base = windows_accepted;
      releases_before = releases_accepted;
      push_window(0, 32, 0, 1, 1, 0);
      push_window(0, 0, 0, 1, 1, 0);
      push_window(0, 0, 4, 1, 1, 0);
      push_release(0, 0, 1, base + 3);
      push_release(0, 8, 0, base + 3);
      push_release(0, 0, 1, base + 3);
      push_release(0, 0, 0, base + 3);
      while (releases_accepted == releases_before)
        step();
      push_tile(0, 0, 1, 2, KIND_MIXED);
      push_tile(0, 0, 0, 1, KIND_DENSE);
      wait_moving("release of T before its first beat, then V, T and U");
      case_end("release of T before its first beat, then V, T and U");
    endtask

    // MODEL CASES
    // The counterexamples of the protocol models, each as a directed case. Layers 0 and 2 are
    // 64 x 64 pixels at b = 3, so layer 0 tile (1, 1), its next image and layer 2 tile (1, 1)
    // share slot 9. Ports meant for one cycle are held and let go together; a port meant for a
    // later cycle waits for the handshake before it.
    task automatic case_end(string what);
      wait_idle(what);
      if (model.error_bits != 0 || model.resident_tiles() != 0 || model.free_segments() != 256)
        fail($sformatf("%s: ends with error bits %0h and %0d tiles resident", what, model.error_bits, model.resident_tiles()));
    endtask

    task automatic hold_ports(bit hold);
      request_hold = hold;
      release_hold = hold;
    endtask

    task automatic model_cases();
      int status;
      longint base;
      longint releases_before;
      longint beats_before;
      tile_data_t tile_a;
      tile_data_t tile_b;
      configure_layer(0, 64, 64, 3);
      configure_layer(2, 64, 64, 3);
      set_traffic(0, 0, 0, 100);

      // MC1 RELEASE RIGHT AFTER AN ACCEPTED WINDOW
      // The one-pixel window is read from the banks a few cycles after its request, so the
      // release may free A and B may be written while the beat still waits at hd_ready.
      push_tile(0, 1, 1, 1, KIND_DENSE);
      wait_idle("MC1 tile A");
      hd_hold = 1;
      base = windows_accepted;
      push_window(0, 4, 4, 1, 1, 0);
      push_release(0, 1, 1, base + 1);
      wait_accepted(base + 1, "MC1 window");
      step(2);
      push_tile(0, 1, 1, 1, KIND_DENSE);
      while (cycle - last_window.accept_cycle < 30)
        step();
      hd_hold = 0;
      wait_written("MC1 tile B");
      push_window(0, 4, 4, 1, 1);
      case_end("MC1");

      // MC2 WINDOW FOR THE NEXT IMAGE AFTER THE LAST RELEASE
      for (int last_beat = -12; last_beat <= 0; last_beat++) begin
        int second;
        second = 1 + (last_beat + 12) % 6;
        make_tile(KIND_DENSE, tile_a);
        push_tile_data(0, 1, 1, 1, tile_a, 0, 15);
        wait_written("MC2 tile A");
        step(4);
        hold_ports(1);
        base = windows_accepted;
        push_window(0, 4, 4, 1, 1, 0);
        push_release(0, 1, 1);
        fork
          begin
            step(12 + last_beat);
            push_tile_data(0, 1, 1, 1, tile_a, 15, 1);
          end
          begin
            step(12);
            hold_ports(0);
            wait_accepted(base + 1, "MC2 W1");
            step(second - 1);
            push_window(0, 4, 4, 1, 1);
            wait_accepted(base + 2, "MC2 W2");
            push_tile(0, 1, 1, 1, KIND_DENSE);
          end
        join
        case_end($sformatf("MC2, last beat of A in cycle %0d, W2 in cycle %0d", last_beat, second));
      end

      // MC3 WINDOW AND RELEASE IN ONE CYCLE, BEFORE THE TILE EXISTS
      hold_ports(1);
      push_window(0, 4, 4, 1, 1, 0);
      push_release(0, 1, 1);
      step();
      hold_ports(0);
      step(3);
      push_tile(0, 1, 1, 1, KIND_HALF);
      case_end("MC3");

      // MC4 WINDOW AFTER A RELEASE THAT DOES NOT FREE THE TILE
      for (int offset = 0; offset <= 4; offset++) begin
        push_tile(0, 1, 1, 2, KIND_DENSE);
        wait_drained("MC4 tile A");
        step(SETTLE_CYCLES);
        if (offset == 0) begin
          hold_ports(1);
          push_window(0, 4, 4, 1, 1, 0);
          push_release(0, 1, 1);
          step();
          hold_ports(0);
        end
        else begin
          releases_before = releases_accepted;
          push_release(0, 1, 1);
          while (releases_accepted == releases_before)
            step();
          step(offset - 1);
          push_window(0, 4, 4, 1, 1, 0);
        end
        step(40);
        push_release(0, 1, 1);
        case_end($sformatf("MC4, window %0d cycles after the first release", offset));
      end

      // MC5 CLOSE 0 TO 4 CYCLES AFTER THE REQUEST
      close_sweep(-16, 12);

      // MC6 CLOSE WITH A WORD STILL STAGED
      for (int run = 0; run < 2; run++) begin
        tile_data_t zero_row;
        for (int rx = 4; rx < 8; rx++)
          push_tile(0, rx, 0, 15, KIND_DENSE);
        wait_idle("MC6 dense tiles");
        make_row(zero_row, 0, 48);
        make_row(zero_row, 1, 48);
        make_row(zero_row, 2, 32);
        make_row(zero_row, 3, 0);
        for (int i = 0; i < 60; i++) begin
          push_window(0, 4 * (4 + i % 4), 1, 1, 2);
          if (i == 24 && run == 0)
            push_window(0, 4, 7, 1, 1);
          if (i == 24 && run == 1)
            push_window(0, 8, 4, 4, 4);
          if (i == 20)
            push_tile_data(0, 1, 1, run == 0 ? 1 : 0, zero_row);
          if (i == 20 && run == 1)
            push_tile(0, 2, 1, 1, KIND_DENSE);
        end
        case_end($sformatf("MC6 run %0d", run));
      end

      // MC7 LAYER 2 WINDOW WHILE THE LAYER 0 TILE HOLDS THE SLOT
      for (int run = 0; run < 2; run++) begin
        push_tile(0, 1, 1, 1, KIND_DENSE);
        wait_drained("MC7 tile A");
        step(SETTLE_CYCLES);
        if (run == 0) begin
          push_window(2, 4, 4, 1, 1);
          step(2);
          push_release(0, 1, 1);
        end
        else begin
          push_release(0, 1, 1);
          step(2);
          push_window(2, 4, 4, 1, 1);
        end
        step(3);
        push_tile(2, 1, 1, 1, KIND_DENSE);
        case_end($sformatf("MC7 run %0d", run));
      end

      // MC8 SEGMENT EXHAUSTION WITH THE SEGMENT RULE BROKEN
      configure_layer(0, 32, 64, 3);
      for (int run = 0; run < 2; run++) begin
        for (int t = 0; t < 51; t++)
          push_tile(0, t % 8, t / 8, 1, KIND_DENSE);
        wait_idle("MC8 tiles");
        if (run == 0) begin
          push_window(0, 12, 24, 1, 1);
          push_window(0, 0, 0, 1, 1, 0);
          push_release(0, 0, 0, windows_accepted + 2);
        end
        else begin
          push_window(0, 0, 0, 1, 1, 0);
          push_release(0, 0, 0, windows_accepted + 1);
          push_window(0, 12, 24, 1, 1);
        end
        while (release_queue.size() != 0 && run == 1)
          step();
        step(3);
        push_tile(0, 3, 6, 1, KIND_DENSE);
        if (run == 0) begin
          beats_before = hd_beats;
          step(300);
          status = 0;
          reg_read(REG_STATUS, status);
          if (status != 32'hF)
            fail($sformatf("MC8: STATUS %h, expected DEADLOCK, WRITING, WINDOWS_BUSY and RELEASE_BUSY", status));
          reg_expect(REG_FREE_SEGMENTS, 0, "MC8 free segments in the deadlock");
          if (hd_beats != beats_before || cycle - last_wr_cycle < 250)
            fail("MC8: beats moved in the deadlock");
          reg_write(REG_CTRL, 1);
          reg_expect(REG_ERROR, ERROR_CLEAR_REJECTED, "MC8 clear in the deadlock");
          main_reset(10.0);
          repeat (12) @(posedge hclk);
          check_all_registers("MC8 after the reset");
          configure_layer(0, 32, 64, 3);
        end
        else begin
          while (!drained()) begin
            reg_read(REG_STATUS, status);
            if (status & 1)
              fail("MC8 with the rule kept: STATUS.DEADLOCK read 1");
          end
          for (int t = 1; t < 51; t++)
            push_release(0, t % 8, t / 8);
          case_end("MC8 with the rule kept");
        end
      end
    endtask

    // Random windows on a layer whose slots several tiles share. A slot serves one tile at a time, so once a
    // window covers the newer tile of a slot no later window covers the older one.
    function automatic void slot_phase_plans(int layer, int count, ref plan_t plans [$]);
      int slot_key [int];
      bit closed [int];
      int readers [int];
      int attempts;
      attempts = 0;
      while (plans.size() < count && attempts < 50 * count) begin
        plan_t candidate;
        int txs [$];
        int tys [$];
        bit fits;
        attempts++;
        candidate = random_plan(layer, 2);
        covered_tiles(candidate.x, candidate.y, candidate.width, candidate.height,
                      model.map_width[layer], model.map_height[layer], txs, tys);
        fits = 1;
        foreach (txs[i]) begin
          int key;
          key = tile_key(layer, txs[i], tys[i]);
          if (closed.exists(key) || (readers.exists(key) && readers[key] >= 15))
            fits = 0;
        end
        if (fits) begin
          foreach (txs[i]) begin
            int key;
            int slot;
            key = tile_key(layer, txs[i], tys[i]);
            slot = model.slot_of(layer, txs[i], tys[i]);
            if (slot_key.exists(slot) && slot_key[slot] != key)
              closed[slot_key[slot]] = 1;
            slot_key[slot] = key;
            readers[key] = readers.exists(key) ? readers[key] + 1 : 1;
          end
          plans.push_back(candidate);
        end
      end
    endfunction

    // TEST: RANDOM
    task automatic test_random();
      plan_t plans [$];
      start_default(400000);
      for (int round = 0; round < 6; round++) begin
        int layers;
        for (int n = 0; n < 4; n++)
          configure_layer(n, pick(1, 48), pick(1, 48), pick(2, 4));
        set_traffic(pick(0, 30), pick(0, 30), pick(0, 30), pick(40, 100));
        kind_weights = '{pick(0, 3), pick(0, 3), pick(0, 3), pick(0, 1), pick(1, 3)};
        batch_tiles_first = chance(30);
        plans.delete();
        layers = pick(1, 4);
        for (int i = 0; i < 30; i++)
          plans.push_back(random_plan(pick(0, layers - 1), 6));
        run_plans(plans, $sformatf("random round %0d", round));
        if (chance(50)) begin
          push_release(pick(0, 3), pick(0, 15), pick(0, 15));
          wait_idle("random bad release");
          expect_errors(ERROR_BAD_RELEASE, "random bad release");
        end
        if (chance(30)) begin
          push_tile(pick(0, 3), 0, 0, 1, KIND_MIXED);
          wait_drained("random tile before a clear");
          step(SETTLE_CYCLES);
          reg_write(REG_CTRL, 1);
          wait_idle("random clear");
        end
      end

      // STREAMED ROUNDS
      // A layer on which tiles share slots, across columns or rows, at most 48 tiles so that the segments
      // always suffice. The release port runs slower than the request port.
      for (int round = 0; round < 4; round++) begin
        int stripe;
        int layer;
        int tiles_x;
        int tiles_y;
        plan_t stream_plans [$];
        stripe = pick(2, 4);
        layer = pick(0, 3);
        if (chance(50)) begin
          tiles_x = (1 << stripe) + pick(1, 4);
          tiles_y = pick(1, 48 / tiles_x);
        end
        else begin
          tiles_y = (1 << (7 - stripe)) + pick(1, 4);
          tiles_x = pick(1, 48 / tiles_y);
        end
        configure_layer(layer, 4 * tiles_x - pick(0, 3), 4 * tiles_y - pick(0, 3), stripe);
        set_traffic(pick(0, 20), pick(0, 10), pick(20, 60), pick(50, 100));
        kind_weights = '{pick(0, 3), pick(0, 3), pick(1, 3), pick(0, 1), pick(1, 3)};
        slot_phase_plans(layer, 40, stream_plans);
        stream_layer(layer, stream_plans, 0,
                     $sformatf("random stream %0d, %0d x %0d tiles at b = %0d", round, tiles_x, tiles_y, stripe));
      end
    endtask

  endclass

  // MAIN
  test_sequences sequences;

  initial begin
    model = new();
    sequences = new();
    rst_n = 1;
    rst_n_set = 1;
    ahb_hresetn = 1;
    test_mode = 0;
    test_mode_set = 0;
    reset_low_cycle = 0;
    ready_cycle = -1;
    ready_seen = 0;
    rise_cycle = '{-1, -1, -1};
    first_window_cycle = -1;
    gate_segments = 0;
    path_key = -1;
    path_last = 0;
    hclk_count = 0;
    cycle = 0;
    failed = 0;
    checks_armed = 0;
    watchdog_cycles = 1000;
    wr_valid = 0;
    rq_valid = 0;
    rl_valid = 0;
    hd_ready = 0;
    wr_data = '0;
    wr_layer = 0;
    wr_tile_x = 0;
    wr_tile_y = 0;
    wr_readers = 0;
    rq_layer = 0;
    rq_x = 0;
    rq_y = 0;
    rq_width = 0;
    rq_height = 0;
    rq_id = 0;
    rl_layer = 0;
    rl_tile_x = 0;
    rl_tile_y = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hburst = 0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 0;
    ahb_aborted = 0;
    ahb_busy = 0;
    ahb_start = 0;
    ahb_after_reset = 0;
    ahb_reset_edge = -1;
    ahb_reset_main = 0;
    ahb_edges = 0;
    fabric_request = 0;
    fabric_left = 0;
    fabric_reset_edges = 0;
    bridge_accesses = 0;
    write_hold = 0;
    request_hold = 0;
    release_hold = 0;
    hd_hold = 0;
    next_window_id = 0;
    wr_beats = 0;
    hd_beats = 0;
    windows_accepted = 0;
    releases_accepted = 0;
    last_wr_cycle = 0;
    last_rq_cycle = 0;
    last_rl_cycle = 0;
    latency_max = 0;
    latency_count = 0;
    hd_stalled = 0;
    batch_segments = 0;
    sequences.set_traffic(0, 0, 0, 100);

    period_ns = 0.9375;
    hclk_period_ns = 2.5;
    random_state = 32'h1D2C_3B4A;
    test_name = "workload";
    inject = "";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("inject=%s", inject));
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    if (inject == "data")
      model.corrupt_beat = 40;
    if (inject == "last")
      model.corrupt_last = 1;
    $display("test %s, clk %0.4f ns, hclk %0.4f ns", test_name, period_ns, hclk_period_ns);

    case (test_name)
      "workload":   sequences.test_workload();
      "spanning":   sequences.test_spanning();
      "latency":    sequences.test_latency();
      "resets":     sequences.test_resets();
      "ahb":        sequences.test_ahb();
      "edges":      sequences.test_edges();
      "writing":    sequences.test_writing();
      "exhaustion": sequences.test_exhaustion();
      "releases":   sequences.test_releases();
      "layers":     sequences.test_layers();
      "ordering":   sequences.test_ordering();
      "random":     sequences.test_random();
      default:      fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("%0d beats in, %0d beats out, %0d windows, %0d releases (%0d bad), %0d beats checked",
             wr_beats, hd_beats, windows_accepted, releases_accepted, model.releases_bad, model.beats_checked);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
