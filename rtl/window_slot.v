// One window in flight: its geometry, its header lookups and the headers of one band of its tiles.
module window_slot (
    input             clk,
    input             reset,
    input             scan_en,
    input  [11:0]     layer_stripe,

    // ALLOCATION
    input             allocate,
    input             alloc_younger,
    input             alloc_inflight,  // the request port's lookup of the first tile was granted
    input  [1:0]      alloc_layer,
    input  [3:0]      alloc_id,
    input  [2:0]      alloc_width,
    input  [2:0]      alloc_height,
    input             alloc_in_map,
    input  [2:0]      alloc_left_zeros,
    input  [2:0]      alloc_right_zeros,
    input  [1:0]      alloc_first_pixel,
    input  [1:0]      alloc_last_pixel,
    input  [1:0]      alloc_last_column,
    input  [8:0]      alloc_first_tile_x,
    input  [2:0]      alloc_first_row,
    input  [2:0]      alloc_last_row,
    input  [1:0]      alloc_first_tile_row,
    input  [1:0]      alloc_last_band,
    input  [8:0]      alloc_first_tile_y,
    input             retire,

    // HEADER LOOKUPS
    input             select,
    input             issue,
    input             returned,
    input             return_ok,
    input             return_discard,  // looked up a held slot, so it is looked up again later
    input  [7:0]      return_tile_slot,
    input  [1:0]      return_count,
    input  [25:0]     return_header,   // first segment, offsets of rows 1 to 3
    input  [31:0]     return_chain,
    input  [1:0]      watch_count,
    output            want,
    output [8:0]      lookup_tile_x,
    output [8:0]      lookup_tile_y,
    output [7:0]      lookup_slot,
    output reg [7:0]  watch_slot,
    output reg        waiting,

    // BAND STORE
    input             walked,          // the sequencer is on this window
    input             walk_band_end,   // and on the last row of a band
    input  [1:0]      walk_band,
    input  [2:0]      release_column,
    input  [2:0]      release_stored,  // release_column for a column whose entry is valid, without the header check
    output reg [2:0]  entry_valid,
    output [173:0]    entry_data,

    // RELEASE ORDERING
    input             rel_pending,
    input  [7:0]      rel_slot,
    input             rel_done,
    input             rel_check_valid,
    input  [1:0]      rel_check_layer,
    input  [8:0]      rel_check_x,
    input  [8:0]      rel_check_y,
    input             head,
    input  [8:0]      done_tiles,      // tiles whose last read the head window has issued
    output            blocked,

    // GEOMETRY
    output reg        occupied,
    output reg [1:0]  layer,
    output reg [3:0]  id,
    output reg [2:0]  width,
    output reg [2:0]  height,
    output reg        in_map,
    output reg [2:0]  left_zeros,
    output reg [2:0]  right_zeros,
    output reg [1:0]  first_pixel,
    output reg [1:0]  last_pixel,
    output reg [1:0]  last_column,
    output reg [2:0]  first_row,
    output reg [2:0]  last_row,
    output reg [1:0]  first_tile_row
);

    reg        younger;
    reg [8:0]  first_tile_x;
    reg [8:0]  first_tile_y;
    reg [1:0]  last_band;
    reg [1:0]  lookup_column;
    reg [1:0]  lookup_band;
    reg        lookup_done;
    reg        queued;
    reg        inflight;
    reg [1:0]  saved_count;

    // GEOMETRY REGISTERS
    wire geometry_clk;

    clock_gate u_geometry_gate (
        .clk     (clk),
        .enable  (allocate | reset),
        .test_en (scan_en),
        .gclk    (geometry_clk)
    );

    always @(posedge geometry_clk) begin
        layer          <= alloc_layer;
        id             <= alloc_id;
        width          <= alloc_width;
        height         <= alloc_height;
        in_map         <= alloc_in_map;
        left_zeros     <= alloc_left_zeros;
        right_zeros    <= alloc_right_zeros;
        first_pixel    <= alloc_first_pixel;
        last_pixel     <= alloc_last_pixel;
        last_column    <= alloc_last_column;
        first_tile_x   <= alloc_first_tile_x;
        first_row      <= alloc_first_row;
        last_row       <= alloc_last_row;
        first_tile_row <= alloc_first_tile_row;
        last_band      <= alloc_last_band;
        first_tile_y   <= alloc_first_tile_y;
    end

    // OCCUPANCY AND AGE
    always @(posedge clk) begin
        if (reset) begin
            occupied <= 1'b0;
            younger  <= 1'b0;
        end else begin
            if (allocate)
                occupied <= 1'b1;
            else if (retire)
                occupied <= 1'b0;

            if (allocate)
                younger <= alloc_younger & ~rel_done;
            else if (rel_done)
                younger <= 1'b0;
        end
    end

    // NEXT TILE TO LOOK UP
    assign lookup_tile_x = first_tile_x + {7'd0, lookup_column};
    assign lookup_tile_y = first_tile_y + {7'd0, lookup_band};

    tile_slot_index u_lookup_slot (
        .layer_stripe (layer_stripe),
        .layer        (layer),
        .tile_x       (lookup_tile_x),
        .tile_y       (lookup_tile_y),
        .slot         (lookup_slot)
    );

    // A window accepted after a pending release leaves that release's slot alone until it takes effect.
    wire held = younger & rel_pending & (lookup_slot == rel_slot);

    // The next band's header is looked up once the last row of the band is being walked. It is kept only
    // when its entry is free by then, or freed in that cycle, and looked up again otherwise.
    wire column_busy = entry_valid[lookup_column];
    // Read only while the column's entry is valid, where release_stored equals release_column and does not
    // wait for the header check of this cycle's return.
    wire column_freed = release_stored[lookup_column];
    wire early = walked & walk_band_end & (walk_band + 2'd1 == lookup_band);

    assign want = occupied & ~lookup_done & ~queued & ~inflight & ~waiting & (~column_busy | early) & ~held;

    // LOOKUP STATE
    wire found    = returned & return_ok & (~column_busy | column_freed);
    wire missed   = returned & ~return_ok & ~return_discard;
    wire last_col = (lookup_column == last_column);
    wire recount  = (watch_count != saved_count);
    wire reopened = rel_done & (rel_slot == watch_slot);

    always @(posedge clk) begin
        if (reset) begin
            lookup_column <= 2'd0;
            lookup_band   <= 2'd0;
            lookup_done   <= 1'b0;
            queued        <= 1'b0;
            inflight      <= 1'b0;
            waiting       <= 1'b0;
            saved_count   <= 2'd0;
            watch_slot    <= 8'd0;
        end else if (allocate) begin
            lookup_column <= 2'd0;
            lookup_band   <= 2'd0;
            lookup_done   <= ~alloc_in_map;
            queued        <= 1'b0;
            inflight      <= alloc_inflight;
            waiting       <= 1'b0;
        end else begin
            if (select)
                queued <= 1'b1;
            else if (issue)
                queued <= 1'b0;

            if (issue)
                inflight <= 1'b1;
            else if (returned)
                inflight <= 1'b0;

            if (found & last_col) begin
                lookup_column <= 2'd0;
                lookup_band   <= lookup_band + 2'd1;
                lookup_done   <= (lookup_band == last_band);
            end else if (found) begin
                lookup_column <= lookup_column + 2'd1;
            end

            if (missed) begin
                waiting     <= 1'b1;
                watch_slot  <= return_tile_slot;
                saved_count <= return_count;
            end else if (recount | reopened) begin
                waiting <= 1'b0;
            end
        end
    end

    // BAND STORE
    // Entry c holds the header and chain word of the tile in column c of the band being read.
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_entry
            wire       fill = found & (lookup_column == c);
            reg [57:0] entry;

            // Every return for the column loads the entry while the column is free, hit or miss, because the
            // hit flag comes late in the cycle. A miss leaves the valid bit clear, so no reader uses the entry.
            // A plain enabled register is used here: a clock gate's enable setup did not close at SS.
            wire       load = returned & (lookup_column == c) & (~column_busy | column_freed);

            always @(posedge clk) begin
                if (load | reset)
                    entry <= {return_chain, return_header};
            end

            always @(posedge clk) begin
                if (reset)
                    entry_valid[c] <= 1'b0;
                else if (allocate)
                    entry_valid[c] <= 1'b0;
                else if (fill & entry_valid[c])
                    entry_valid[c] <= 1'b1;
                else if (release_column[c])
                    entry_valid[c] <= 1'b0;
                else if (fill)
                    entry_valid[c] <= 1'b1;
            end

            assign entry_data[58*c +: 58] = entry;
        end
    endgenerate

    // RELEASE CHECK
    wire [9:0] column_offset = {1'b0, rel_check_x} - {1'b0, first_tile_x};
    wire [9:0] band_offset   = {1'b0, rel_check_y} - {1'b0, first_tile_y};

    wire in_columns = (column_offset[9:2] == 8'd0) & (column_offset[1:0] <= last_column);
    wire in_bands   = (band_offset[9:2] == 8'd0) & (band_offset[1:0] <= last_band);

    wire [3:0] tile_index = {band_offset[1:0], 1'b0} + {2'd0, band_offset[1:0]} + {2'd0, column_offset[1:0]};
    wire       tile_read  = head & done_tiles[tile_index];

    assign blocked = rel_check_valid & occupied & ~younger & in_map & (layer == rel_check_layer) & in_columns & in_bands & ~tile_read;

endmodule
