// Clips one axis of a window to the feature map.
module window_axis (
    input  [11:0] map_size,      // pixels, before the 2048 limit
    input  [11:0] start,         // signed
    input  [2:0]  extent,        // pixels - 1
    output        has_pixels,
    output [2:0]  lead_zeros,
    output [2:0]  trail_zeros,
    output [8:0]  first_tile,
    output [1:0]  first_pixel,
    output [1:0]  last_pixel,
    output [1:0]  last_tile      // tiles - 1
);

    // MAP LIMIT
    wire [11:0] limit = map_size[11] ? 12'd2048 : map_size;
    wire [11:0] top   = limit - 12'd1;

    // WINDOW END
    wire [12:0] stop   = {start[11], start} + {10'd0, extent};
    wire [13:0] beyond = {{2{start[11]}}, start} + {11'd0, extent} - {2'b00, limit};

    wire start_below = start[11] ? (limit != 12'd0) : ({1'b0, start[10:0]} < limit);
    wire stop_above  = ~stop[12];
    wire stop_beyond = stop_above & ~beyond[13];

    assign has_pixels = start_below & stop_above;

    // ZERO PIXELS AT BOTH ENDS
    wire [2:0] lead_count  = 3'd0 - start[2:0];
    wire [2:0] trail_count = beyond[2:0] + 3'd1;

    assign lead_zeros  = start[11] ? lead_count : 3'd0;
    assign trail_zeros = stop_beyond ? trail_count : 3'd0;

    // FIRST AND LAST PIXELS INSIDE THE MAP
    // The tile span is at most 2, so two bits of each tile number give it. Both ends are formed at once
    // and the map edge picks one, which keeps this decode inside cycle 1.
    wire [10:0] first = start[11] ? 11'd0 : start[10:0];

    wire [1:0] span_to_stop = stop[3:2] - first[3:2];
    wire [1:0] span_to_edge = top[3:2] - first[3:2];

    assign first_tile  = first[10:2];
    assign first_pixel = first[1:0];
    assign last_pixel  = stop_beyond ? top[1:0] : stop[1:0];
    assign last_tile   = stop_beyond ? span_to_edge : span_to_stop;

endmodule
