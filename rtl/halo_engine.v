// Read side of the tile cache: window requests in, expanded halo beats out.
module halo_engine #(
    parameter WINDOWS = 8
) (
    input                   clk,
    input                   reset,
    input                   scan_en,
    input  [47:0]           layer_width,
    input  [47:0]           layer_height,
    input  [11:0]           layer_stripe,

    // WINDOW REQUEST
    input                   rq_valid,
    output                  rq_ready,
    input  [1:0]            rq_layer,
    input  [11:0]           rq_x,
    input  [11:0]           rq_y,
    input  [2:0]            rq_width,
    input  [2:0]            rq_height,
    input  [3:0]            rq_id,

    // HALO DATA
    output                  hd_valid,
    input                   hd_ready,
    output [255:0]          hd_data,
    output                  hd_last,
    output [3:0]            hd_id,

    // HEADER LOOKUPS AND WAITS
    output                  lk_valid,
    output [7:0]            lk_slot,
    input                   lk_grant,
    input                   lk_closed,
    input  [1:0]            lk_count,
    input  [63:0]           hs_header,
    input  [31:0]           hs_chain,
    output [WINDOWS*8-1:0]  watch_slot,
    input  [WINDOWS*2-1:0]  watch_count,

    // RELEASE ORDERING
    input                   rel_check_valid,
    input  [1:0]            rel_check_layer,
    input  [8:0]            rel_check_x,
    input  [8:0]            rel_check_y,
    output                  rel_blocked,
    input                   rel_pending,
    input  [7:0]            rel_slot,
    input                   rel_done,

    // BANK READS
    output [2:0]            dp_valid,
    output [8:0]            dp_bank,
    output [23:0]           dp_row,
    output [1:0]            la_valid,
    output [5:0]            la_bank,
    output [15:0]           la_row,
    input  [1:0]            la_grant,
    input  [1023:0]         rd_data,

    // STATUS
    output                  windows_busy,
    output reg              windows_all_waiting,
    output [3:0]            layer_windows_busy
);

    function integer index_bits;
        input integer count;
        integer n;
        begin
            index_bits = 1;
            for (n = 2; n < count; n = n * 2)
                index_bits = index_bits + 1;
        end
    endfunction

    localparam INDEX_BITS = index_bits(WINDOWS);
    localparam QUEUE_ENTRIES = 6;
    localparam QUEUE_BITS    = 3;

    wire [INDEX_BITS-1:0] last_index = WINDOWS - 1;
    wire [INDEX_BITS-1:0] index_one  = 1;
    wire [INDEX_BITS:0]   one_window = 1;

    // REQUEST PORT REGISTER
    reg        ready_q;
    reg        port_valid;
    reg        port_younger;
    reg [1:0]  port_layer;
    reg [11:0] port_x;
    reg [11:0] port_y;
    reg [2:0]  port_width;
    reg [2:0]  port_height;
    reg [3:0]  port_id;

    assign rq_ready = ready_q & ~reset;

    wire accept = rq_valid & rq_ready;

    wire port_clk;

    clock_gate u_port_gate (
        .clk     (clk),
        .enable  (accept | reset),
        .test_en (scan_en),
        .gclk    (port_clk)
    );

    always @(posedge port_clk) begin
        port_layer  <= rq_layer;
        port_x      <= rq_x;
        port_y      <= rq_y;
        port_width  <= rq_width;
        port_height <= rq_height;
        port_id     <= rq_id;
    end

    // SLOT RING
    reg [INDEX_BITS-1:0] oldest;
    reg [INDEX_BITS-1:0] newest;
    reg [INDEX_BITS:0]   occupied_count;
    reg [INDEX_BITS:0]   unwalked_count;

    wire window_done;
    wire walk_finished;
    reg  retiring;          // the oldest window issued its last read in the cycle before

    wire slot_free = (occupied_count != WINDOWS);
    wire moving    = port_valid & slot_free;

    wire [INDEX_BITS:0] occupied_next = occupied_count + {{INDEX_BITS{1'b0}}, moving} - {{INDEX_BITS{1'b0}}, retiring};
    wire                port_next     = (port_valid & ~moving) | accept;

    always @(posedge clk) begin
        if (reset) begin
            ready_q        <= 1'b1;
            retiring       <= 1'b0;
            port_valid     <= 1'b0;
            port_younger   <= 1'b0;
            oldest         <= {INDEX_BITS{1'b0}};
            newest         <= {INDEX_BITS{1'b0}};
            occupied_count <= {(INDEX_BITS+1){1'b0}};
            unwalked_count <= {(INDEX_BITS+1){1'b0}};
        end else begin
            ready_q    <= ~port_next | (occupied_next != WINDOWS);
            retiring   <= window_done;
            port_valid <= port_next;

            // A window counts as younger than a release whose handshake came before its own.
            if (accept)
                port_younger <= rel_pending & ~rel_done;
            else if (rel_done)
                port_younger <= 1'b0;

            if (retiring)
                oldest <= (oldest == last_index) ? {INDEX_BITS{1'b0}} : oldest + index_one;
            if (moving)
                newest <= (newest == last_index) ? {INDEX_BITS{1'b0}} : newest + index_one;

            occupied_count <= occupied_next;
            unwalked_count <= unwalked_count + {{INDEX_BITS{1'b0}}, moving} - {{INDEX_BITS{1'b0}}, walk_finished};
        end
    end

    // WINDOW DECODE, CYCLE 1
    wire       port_in_map;
    wire [2:0] port_left_zeros;
    wire [2:0] port_right_zeros;
    wire [1:0] port_first_pixel;
    wire [1:0] port_last_pixel;
    wire [1:0] port_last_column;
    wire [8:0] port_first_tile_x;
    wire [2:0] port_first_row;
    wire [2:0] port_last_row;
    wire [1:0] port_first_tile_row;
    wire [1:0] port_last_band;
    wire [8:0] port_first_tile_y;
    wire [7:0] port_first_slot;

    window_decoder u_decoder (
        .layer_width    (layer_width),
        .layer_height   (layer_height),
        .layer_stripe   (layer_stripe),
        .layer          (port_layer),
        .x              (port_x),
        .y              (port_y),
        .width          (port_width),
        .height         (port_height),
        .in_map         (port_in_map),
        .left_zeros     (port_left_zeros),
        .right_zeros    (port_right_zeros),
        .first_pixel    (port_first_pixel),
        .last_pixel     (port_last_pixel),
        .last_column    (port_last_column),
        .first_tile_x   (port_first_tile_x),
        .first_row      (port_first_row),
        .last_row       (port_last_row),
        .first_tile_row (port_first_tile_row),
        .last_band      (port_last_band),
        .first_tile_y   (port_first_tile_y),
        .first_slot     (port_first_slot)
    );

    wire port_discard = port_younger & rel_pending & (port_first_slot == rel_slot);

    reg [WINDOWS-1:0] newest_hot;
    reg [WINDOWS-1:0] oldest_hot;
    integer i;

    always @* begin
        for (i = 0; i < WINDOWS; i = i + 1) begin
            newest_hot[i] = (newest == i);
            oldest_hot[i] = (oldest == i);
        end
    end

    // WINDOW SLOTS
    wire [WINDOWS-1:0]     allocate = moving ? newest_hot : {WINDOWS{1'b0}};
    // A slot is freed in the cycle after its window's last read, which keeps the end of an entry out of
    // the ring counters. The slot still blocks releases of its tiles in that cycle.
    wire [WINDOWS-1:0]     retire   = retiring ? oldest_hot : {WINDOWS{1'b0}};
    wire                   port_granted;

    wire [WINDOWS-1:0]     slot_want;
    wire [WINDOWS-1:0]     slot_select;
    wire [WINDOWS-1:0]     slot_issue;
    wire [WINDOWS-1:0]     slot_returned;
    wire                   return_ok;
    wire                   return_discard;
    wire [7:0]             return_tile_slot;
    wire [1:0]             return_count;
    wire [25:0]            return_header = {hs_header[51:34], hs_header[27:20]};

    wire [WINDOWS*9-1:0]   slot_tile_x;
    wire [WINDOWS*9-1:0]   slot_tile_y;
    wire [WINDOWS*8-1:0]   slot_index;
    wire [WINDOWS-1:0]     slot_waiting;
    wire [WINDOWS*3-1:0]   release_column;
    wire [WINDOWS*3-1:0]   release_stored;
    wire [WINDOWS-1:0]     walked;
    wire                   walk_band_end;
    wire [1:0]             walk_band;
    wire [WINDOWS*3-1:0]   entry_valid;
    wire [WINDOWS*174-1:0] entry_data;
    wire [WINDOWS-1:0]     slot_blocked;
    wire [WINDOWS-1:0]     slot_occupied;
    wire [WINDOWS*2-1:0]   slot_layer;
    wire [WINDOWS*4-1:0]   slot_id;
    wire [WINDOWS*3-1:0]   slot_width;
    wire [WINDOWS*3-1:0]   slot_height;
    wire [WINDOWS-1:0]     slot_in_map;
    wire [WINDOWS*3-1:0]   slot_left_zeros;
    wire [WINDOWS*3-1:0]   slot_right_zeros;
    wire [WINDOWS*2-1:0]   slot_first_pixel;
    wire [WINDOWS*2-1:0]   slot_last_pixel;
    wire [WINDOWS*2-1:0]   slot_last_column;
    wire [WINDOWS*3-1:0]   slot_first_row;
    wire [WINDOWS*3-1:0]   slot_last_row;
    wire [WINDOWS*2-1:0]   slot_first_tile_row;

    reg  [8:0]             done_tiles;

    genvar s;
    generate
        for (s = 0; s < WINDOWS; s = s + 1) begin : g_slot
            window_slot u_slot (
                .clk                  (clk),
                .reset                (reset),
                .scan_en              (scan_en),
                .layer_stripe         (layer_stripe),
                .allocate             (allocate[s]),
                .alloc_younger        (port_younger),
                .alloc_inflight       (port_granted),
                .alloc_layer          (port_layer),
                .alloc_id             (port_id),
                .alloc_width          (port_width),
                .alloc_height         (port_height),
                .alloc_in_map         (port_in_map),
                .alloc_left_zeros     (port_left_zeros),
                .alloc_right_zeros    (port_right_zeros),
                .alloc_first_pixel    (port_first_pixel),
                .alloc_last_pixel     (port_last_pixel),
                .alloc_last_column    (port_last_column),
                .alloc_first_tile_x   (port_first_tile_x),
                .alloc_first_row      (port_first_row),
                .alloc_last_row       (port_last_row),
                .alloc_first_tile_row (port_first_tile_row),
                .alloc_last_band      (port_last_band),
                .alloc_first_tile_y   (port_first_tile_y),
                .retire               (retire[s]),
                .select               (slot_select[s]),
                .issue                (slot_issue[s]),
                .returned             (slot_returned[s]),
                .return_ok            (return_ok),
                .return_discard       (return_discard),
                .return_tile_slot     (return_tile_slot),
                .return_count         (return_count),
                .return_header        (return_header),
                .return_chain         (hs_chain),
                .watch_count          (watch_count[2*s +: 2]),
                .want                 (slot_want[s]),
                .lookup_tile_x        (slot_tile_x[9*s +: 9]),
                .lookup_tile_y        (slot_tile_y[9*s +: 9]),
                .lookup_slot          (slot_index[8*s +: 8]),
                .watch_slot           (watch_slot[8*s +: 8]),
                .waiting              (slot_waiting[s]),
                .walked               (walked[s]),
                .walk_band_end        (walk_band_end),
                .walk_band            (walk_band),
                .release_column       (release_column[3*s +: 3]),
                .release_stored       (release_stored[3*s +: 3]),
                .entry_valid          (entry_valid[3*s +: 3]),
                .entry_data           (entry_data[174*s +: 174]),
                .rel_pending          (rel_pending),
                .rel_slot             (rel_slot),
                .rel_done             (rel_done),
                .rel_check_valid      (rel_check_valid),
                .rel_check_layer      (rel_check_layer),
                .rel_check_x          (rel_check_x),
                .rel_check_y          (rel_check_y),
                .head                 (oldest_hot[s]),
                .done_tiles           (done_tiles),
                .blocked              (slot_blocked[s]),
                .occupied             (slot_occupied[s]),
                .layer                (slot_layer[2*s +: 2]),
                .id                   (slot_id[4*s +: 4]),
                .width                (slot_width[3*s +: 3]),
                .height               (slot_height[3*s +: 3]),
                .in_map               (slot_in_map[s]),
                .left_zeros           (slot_left_zeros[3*s +: 3]),
                .right_zeros          (slot_right_zeros[3*s +: 3]),
                .first_pixel          (slot_first_pixel[2*s +: 2]),
                .last_pixel           (slot_last_pixel[2*s +: 2]),
                .last_column          (slot_last_column[2*s +: 2]),
                .first_row            (slot_first_row[3*s +: 3]),
                .last_row             (slot_last_row[3*s +: 3]),
                .first_tile_row       (slot_first_tile_row[2*s +: 2])
            );
        end
    endgenerate

    // HEADER LOOKUPS
    wire lookup_busy;

    lookup_arbiter #(
        .WINDOWS    (WINDOWS),
        .INDEX_BITS (INDEX_BITS)
    ) u_lookup (
        .clk              (clk),
        .reset            (reset),
        .want             (slot_want),
        .walked           (walked),
        .oldest           (oldest),
        .slot_tile_x      (slot_tile_x),
        .slot_tile_y      (slot_tile_y),
        .slot_index       (slot_index),
        .slot_layer       (slot_layer),
        .select           (slot_select),
        .issue            (slot_issue),
        .busy             (lookup_busy),
        .port_moving      (moving),
        .port_in_map      (port_in_map),
        .port_target      (newest_hot),
        .port_tile_x      (port_first_tile_x),
        .port_tile_y      (port_first_tile_y),
        .port_slot        (port_first_slot),
        .port_layer       (port_layer),
        .port_discard     (port_discard),
        .port_granted     (port_granted),
        .lk_valid         (lk_valid),
        .lk_slot          (lk_slot),
        .lk_grant         (lk_grant),
        .lk_closed        (lk_closed),
        .lk_count         (lk_count),
        .hs_header        (hs_header),
        .returned         (slot_returned),
        .return_ok        (return_ok),
        .return_discard   (return_discard),
        .return_tile_slot (return_tile_slot),
        .return_count     (return_count)
    );

    // ROW SEQUENCER
    wire                  queue_space;
    wire                  queue_empty;
    wire [QUEUE_BITS-1:0] queue_tail;
    wire                  push;
    wire                  push_offer;
    wire [3:0]            push_lead_zeros;
    wire [2:0]            push_pixels;
    wire [1:0]            push_first_pixel;
    wire [2:0]            push_trail_zeros;
    wire                  push_last;
    wire                  push_tile_end;
    wire [1:0]            push_band;
    wire [1:0]            push_column;
    wire [7:0]            push_segment_a;
    wire [7:0]            push_segment_b;
    wire [3:0]            push_id;
    wire [1:0]            lane_free;
    wire [1:0]            lane_load;
    wire [2:0]            lane_bank;
    wire [7:0]            lane_row;
    wire                  stalled_on_tile;

    row_sequencer #(
        .WINDOWS    (WINDOWS),
        .INDEX_BITS (INDEX_BITS),
        .QUEUE_BITS (QUEUE_BITS)
    ) u_sequencer (
        .clk                 (clk),
        .reset               (reset),
        .more_pending        (unwalked_count > one_window),
        .allocating          (moving),
        .allocated           (newest),
        .alloc_in_map        (port_in_map),
        .alloc_id            (port_id),
        .alloc_width         (port_width),
        .alloc_height        (port_height),
        .alloc_left_zeros    (port_left_zeros),
        .alloc_right_zeros   (port_right_zeros),
        .alloc_first_pixel   (port_first_pixel),
        .alloc_last_pixel    (port_last_pixel),
        .alloc_last_column   (port_last_column),
        .alloc_first_row     (port_first_row),
        .alloc_last_row      (port_last_row),
        .alloc_first_tile_row (port_first_tile_row),
        .finished            (walk_finished),
        .slot_in_map         (slot_in_map),
        .slot_id             (slot_id),
        .slot_width          (slot_width),
        .slot_height         (slot_height),
        .slot_left_zeros     (slot_left_zeros),
        .slot_right_zeros    (slot_right_zeros),
        .slot_first_pixel    (slot_first_pixel),
        .slot_last_pixel     (slot_last_pixel),
        .slot_last_column    (slot_last_column),
        .slot_first_row      (slot_first_row),
        .slot_last_row       (slot_last_row),
        .slot_first_tile_row (slot_first_tile_row),
        .slot_waiting        (slot_waiting),
        .entry_valid         (entry_valid),
        .entry_data          (entry_data),
        .release_column      (release_column),
        .release_stored      (release_stored),
        .walked              (walked),
        .walk_band_end       (walk_band_end),
        .walk_band           (walk_band),
        .returned            (slot_returned),
        .return_ok           (return_ok),
        .return_header       (return_header),
        .return_chain        (hs_chain),
        .queue_space         (queue_space),
        .queue_tail          (queue_tail),
        .push                (push),
        .push_offer          (push_offer),
        .push_lead_zeros     (push_lead_zeros),
        .push_pixels         (push_pixels),
        .push_first_pixel    (push_first_pixel),
        .push_trail_zeros    (push_trail_zeros),
        .push_last           (push_last),
        .push_tile_end       (push_tile_end),
        .push_band           (push_band),
        .push_column         (push_column),
        .push_segment_a      (push_segment_a),
        .push_segment_b      (push_segment_b),
        .push_id             (push_id),
        .lane_free           (lane_free),
        .lane_load           (lane_load),
        .lane_bank           (lane_bank),
        .lane_row            (lane_row),
        .stalled_on_tile     (stalled_on_tile)
    );

    // MASK LANES
    wire [1:0]              lane_write;
    wire [2*QUEUE_BITS-1:0] lane_write_entry;
    wire [351:0]            lane_write_data;

    genvar l;
    generate
        for (l = 0; l < 2; l = l + 1) begin : g_lane
            mask_lane #(
                .QUEUE_BITS (QUEUE_BITS)
            ) u_lane (
                .clk         (clk),
                .reset       (reset),
                .scan_en     (scan_en),
                .load        (lane_load[l]),
                .load_bank   (lane_bank),
                .load_row    (lane_row),
                .load_entry  (queue_tail),
                .free        (lane_free[l]),
                .la_valid    (la_valid[l]),
                .la_bank     (la_bank[3*l +: 3]),
                .la_row      (la_row[8*l +: 8]),
                .la_grant    (la_grant[l]),
                .rd_data     (rd_data),
                .write       (lane_write[l]),
                .write_entry (lane_write_entry[QUEUE_BITS*l +: QUEUE_BITS]),
                .write_data  (lane_write_data[176*l +: 176])
            );
        end
    endgenerate

    // DESCRIPTOR QUEUE AND READ ISSUE
    wire        issue_ok;
    wire        beat;
    wire        beat_last;
    wire [3:0]  beat_id;
    wire [2:0]  beat_bank;
    wire [3:0]  beat_rotation;
    wire [31:0] beat_mask;
    wire        tile_done;
    wire [1:0]  tile_done_band;
    wire [1:0]  tile_done_column;

    descriptor_queue #(
        .ENTRIES    (QUEUE_ENTRIES),
        .QUEUE_BITS (QUEUE_BITS)
    ) u_queue (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .push             (push),
        .offer            (push_offer),
        .push_lead_zeros  (push_lead_zeros),
        .push_pixels      (push_pixels),
        .push_first_pixel (push_first_pixel),
        .push_trail_zeros (push_trail_zeros),
        .push_last        (push_last),
        .push_tile_end    (push_tile_end),
        .push_band        (push_band),
        .push_column      (push_column),
        .push_segment_a   (push_segment_a),
        .push_segment_b   (push_segment_b),
        .push_id          (push_id),
        .space            (queue_space),
        .tail             (queue_tail),
        .empty            (queue_empty),
        .write            (lane_write),
        .write_entry      (lane_write_entry),
        .write_data       (lane_write_data),
        .issue_ok         (issue_ok),
        .dp_valid         (dp_valid),
        .dp_bank          (dp_bank),
        .dp_row           (dp_row),
        .beat             (beat),
        .beat_last        (beat_last),
        .beat_id          (beat_id),
        .beat_bank        (beat_bank),
        .beat_rotation    (beat_rotation),
        .beat_mask        (beat_mask),
        .window_done      (window_done),
        .tile_done        (tile_done),
        .tile_done_band   (tile_done_band),
        .tile_done_column (tile_done_column)
    );

    // TILES FINISHED BY THE OLDEST WINDOW
    // The cycle in which the last window retires can already carry the next window's first finished tile.
    wire [3:0] finished_tile = {tile_done_band, 1'b0} + {2'd0, tile_done_band} + {2'd0, tile_done_column};

    always @(posedge clk) begin
        if (reset)
            done_tiles <= 9'd0;
        else if (retiring)
            done_tiles <= tile_done ? (9'd1 << finished_tile) : 9'd0;
        else if (tile_done)
            done_tiles <= done_tiles | (9'd1 << finished_tile);
    end

    // DATA PIPELINE
    wire         advance;
    wire         packed_valid;
    wire         packed_last;
    wire [3:0]   packed_id;
    wire [31:0]  packed_mask;
    wire [255:0] packed_data;
    wire [159:0] packed_moves;

    data_pipeline u_data (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .beat          (beat),
        .beat_last     (beat_last),
        .beat_id       (beat_id),
        .beat_bank     (beat_bank),
        .beat_rotation (beat_rotation),
        .beat_mask     (beat_mask),
        .rd_data       (rd_data),
        .advance       (advance),
        .packed_valid  (packed_valid),
        .packed_last   (packed_last),
        .packed_id     (packed_id),
        .packed_mask   (packed_mask),
        .packed_data   (packed_data),
        .packed_moves  (packed_moves)
    );

    // EXPANSION
    wire         stage_valid;
    wire [255:0] channel_data;
    wire         channel_last;
    wire [3:0]   channel_id;

    expansion_network u_expansion (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .advance      (advance),
        .packed_valid (packed_valid),
        .packed_last  (packed_last),
        .packed_id    (packed_id),
        .packed_mask  (packed_mask),
        .packed_data  (packed_data),
        .packed_moves (packed_moves),
        .stage_valid  (stage_valid),
        .channel_data (channel_data),
        .channel_last (channel_last),
        .channel_id   (channel_id)
    );

    // OUTPUT REGISTER
    halo_output u_output (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .stage_valid  (stage_valid),
        .channel_data (channel_data),
        .channel_last (channel_last),
        .channel_id   (channel_id),
        .advance      (advance),
        .issue_ok     (issue_ok),
        .hd_valid     (hd_valid),
        .hd_ready     (hd_ready),
        .hd_data      (hd_data),
        .hd_last      (hd_last),
        .hd_id        (hd_id)
    );

    // RELEASE CHECK OF THE WINDOW IN THE PORT REGISTER
    // The window's tile range is registered after its first cycle in the port register. In that first
    // cycle a release of its layer is held, which keeps the map arithmetic out of the release path.
    reg       port_settled;
    reg       settled_in_map;
    reg [8:0] settled_tile_x;
    reg [8:0] settled_tile_y;
    reg [1:0] settled_last_column;
    reg [1:0] settled_last_band;

    always @(posedge clk) begin
        if (reset)
            port_settled <= 1'b0;
        else
            port_settled <= port_valid & ~moving & ~accept;
    end

    always @(posedge clk) begin
        if (reset) begin
            settled_in_map      <= 1'b0;
            settled_tile_x      <= 9'd0;
            settled_tile_y      <= 9'd0;
            settled_last_column <= 2'd0;
            settled_last_band   <= 2'd0;
        end else if (~port_settled) begin
            settled_in_map      <= port_in_map;
            settled_tile_x      <= port_first_tile_x;
            settled_tile_y      <= port_first_tile_y;
            settled_last_column <= port_last_column;
            settled_last_band   <= port_last_band;
        end
    end

    wire [9:0] port_column_offset = {1'b0, rel_check_x} - {1'b0, settled_tile_x};
    wire [9:0] port_band_offset   = {1'b0, rel_check_y} - {1'b0, settled_tile_y};

    wire port_in_columns = (port_column_offset[9:2] == 8'd0) & (port_column_offset[1:0] <= settled_last_column);
    wire port_in_bands   = (port_band_offset[9:2] == 8'd0) & (port_band_offset[1:0] <= settled_last_band);
    wire port_covers     = ~port_settled | (settled_in_map & port_in_columns & port_in_bands);

    wire port_blocked = rel_check_valid & port_valid & ~port_younger & (port_layer == rel_check_layer) & port_covers;

    assign rel_blocked = port_blocked | (slot_blocked != {WINDOWS{1'b0}});

    // STATUS
    reg [3:0] busy_layers;

    always @* begin
        busy_layers = 4'd0;
        if (port_valid)
            busy_layers[port_layer] = 1'b1;
        for (i = 0; i < WINDOWS; i = i + 1) begin
            if (slot_occupied[i])
                busy_layers[slot_layer[2*i +: 2]] = 1'b1;
        end
    end

    assign windows_busy       = port_valid | (occupied_count != {(INDEX_BITS+1){1'b0}});
    assign layer_windows_busy = busy_layers;

    // Every window waits on a close when nothing is queued, no lookup is pending and the sequencer needs a
    // tile that its window waits on. The terms are registered first, as the bit is only status.
    reg waiting_busy;
    reg waiting_empty;
    reg waiting_stalled;
    reg waiting_idle;

    always @(posedge clk) begin
        if (reset) begin
            waiting_busy        <= 1'b0;
            waiting_empty       <= 1'b0;
            waiting_stalled     <= 1'b0;
            waiting_idle        <= 1'b0;
            windows_all_waiting <= 1'b0;
        end else begin
            waiting_busy        <= windows_busy;
            waiting_empty       <= queue_empty;
            waiting_stalled     <= stalled_on_tile;
            waiting_idle        <= ~lookup_busy & (slot_want == {WINDOWS{1'b0}}) & ~moving;
            windows_all_waiting <= waiting_busy & waiting_empty & waiting_stalled & waiting_idle;
        end
    end

endmodule
