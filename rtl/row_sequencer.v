// Walks the windows in request order and turns each window row into queue items, one item a cycle.
module row_sequencer #(
    parameter WINDOWS    = 8,
    parameter INDEX_BITS = 3,
    parameter QUEUE_BITS = 2
) (
    input                         clk,
    input                         reset,

    // WINDOW BEING WALKED
    input                         more_pending,     // the window after the current one is in its slot
    output                        finished,

    // WINDOW BEING ALLOCATED
    input                         allocating,
    input  [INDEX_BITS-1:0]       allocated,
    input                         alloc_in_map,
    input  [3:0]                  alloc_id,
    input  [2:0]                  alloc_width,
    input  [2:0]                  alloc_height,
    input  [2:0]                  alloc_left_zeros,
    input  [2:0]                  alloc_right_zeros,
    input  [1:0]                  alloc_first_pixel,
    input  [1:0]                  alloc_last_pixel,
    input  [1:0]                  alloc_last_column,
    input  [2:0]                  alloc_first_row,
    input  [2:0]                  alloc_last_row,
    input  [1:0]                  alloc_first_tile_row,

    // SLOT GEOMETRY
    input  [WINDOWS-1:0]          slot_in_map,
    input  [WINDOWS*4-1:0]        slot_id,
    input  [WINDOWS*3-1:0]        slot_width,
    input  [WINDOWS*3-1:0]        slot_height,
    input  [WINDOWS*3-1:0]        slot_left_zeros,
    input  [WINDOWS*3-1:0]        slot_right_zeros,
    input  [WINDOWS*2-1:0]        slot_first_pixel,
    input  [WINDOWS*2-1:0]        slot_last_pixel,
    input  [WINDOWS*2-1:0]        slot_last_column,
    input  [WINDOWS*3-1:0]        slot_first_row,
    input  [WINDOWS*3-1:0]        slot_last_row,
    input  [WINDOWS*2-1:0]        slot_first_tile_row,
    input  [WINDOWS-1:0]          slot_waiting,

    // BAND STORE
    input  [WINDOWS*3-1:0]        entry_valid,
    input  [WINDOWS*174-1:0]      entry_data,
    output [WINDOWS*3-1:0]        release_column,
    output [WINDOWS*3-1:0]        release_stored,   // release_column of pushes from a stored header
    output [WINDOWS-1:0]          walked,
    output reg                    walk_band_end,
    output reg [1:0]              walk_band,

    // HEADER ARRIVING THIS CYCLE
    input  [WINDOWS-1:0]          returned,
    input                         return_ok,
    input  [25:0]                 return_header,
    input  [31:0]                 return_chain,

    // DESCRIPTOR QUEUE
    input                         queue_space,
    input  [QUEUE_BITS-1:0]       queue_tail,
    output                        push,
    output                        push_offer,       // push without the header check: the queue's tail is free
    output [3:0]                  push_lead_zeros,
    output [2:0]                  push_pixels,
    output [1:0]                  push_first_pixel,
    output [2:0]                  push_trail_zeros,
    output                        push_last,
    output                        push_tile_end,
    output [1:0]                  push_band,
    output [1:0]                  push_column,
    output [7:0]                  push_segment_a,
    output [7:0]                  push_segment_b,
    output [3:0]                  push_id,

    // MASK LANES
    input  [1:0]                  lane_free,
    output [1:0]                  lane_load,
    output [2:0]                  lane_bank,
    output [7:0]                  lane_row,

    output                        stalled_on_tile
);

    reg [INDEX_BITS-1:0] current;
    reg [2:0]            row;
    reg [1:0]            column;

    // CURRENT WINDOW
    // The sequencer keeps its own copy of the current window's geometry, taken from the decoder when the
    // window is allocated in the same cycle, so that the item fields come from local registers.
    reg [WINDOWS-1:0] current_hot;
    reg [2:0]         column_hot;
    reg               loaded;

    reg       in_map;
    reg [3:0] id;
    reg [2:0] width;
    reg [2:0] height;
    reg [2:0] left_zeros;
    reg [2:0] right_zeros;
    reg [1:0] first_pixel;
    reg [1:0] last_pixel;
    reg [1:0] last_column;
    reg [2:0] first_row;
    reg [2:0] last_row;
    reg [1:0] first_tile_row;

    wire [INDEX_BITS-1:0] following     = (current == WINDOWS - 1) ? {INDEX_BITS{1'b0}} : current + {{(INDEX_BITS-1){1'b0}}, 1'b1};
    wire [WINDOWS-1:0]    following_hot = {current_hot[WINDOWS-2:0], current_hot[WINDOWS-1]};

    reg       slot_in_map_next;
    reg [3:0] slot_id_next;
    reg [2:0] slot_width_next;
    reg [2:0] slot_height_next;
    reg [2:0] slot_left_zeros_next;
    reg [2:0] slot_right_zeros_next;
    reg [1:0] slot_first_pixel_next;
    reg [1:0] slot_last_pixel_next;
    reg [1:0] slot_last_column_next;
    reg [2:0] slot_first_row_next;
    reg [2:0] slot_last_row_next;
    reg [1:0] slot_first_tile_row_next;
    reg       window_waiting;
    reg       window_returned;
    integer i;

    always @* begin
        slot_in_map_next         = 1'b0;
        slot_id_next             = 4'd0;
        slot_width_next          = 3'd0;
        slot_height_next         = 3'd0;
        slot_left_zeros_next     = 3'd0;
        slot_right_zeros_next    = 3'd0;
        slot_first_pixel_next    = 2'd0;
        slot_last_pixel_next     = 2'd0;
        slot_last_column_next    = 2'd0;
        slot_first_row_next      = 3'd0;
        slot_last_row_next       = 3'd0;
        slot_first_tile_row_next = 2'd0;
        window_waiting           = 1'b0;
        window_returned          = 1'b0;
        for (i = 0; i < WINDOWS; i = i + 1) begin
            slot_in_map_next         = slot_in_map_next | (following_hot[i] & slot_in_map[i]);
            slot_id_next             = slot_id_next | ({4{following_hot[i]}} & slot_id[4*i +: 4]);
            slot_width_next          = slot_width_next | ({3{following_hot[i]}} & slot_width[3*i +: 3]);
            slot_height_next         = slot_height_next | ({3{following_hot[i]}} & slot_height[3*i +: 3]);
            slot_left_zeros_next     = slot_left_zeros_next | ({3{following_hot[i]}} & slot_left_zeros[3*i +: 3]);
            slot_right_zeros_next    = slot_right_zeros_next | ({3{following_hot[i]}} & slot_right_zeros[3*i +: 3]);
            slot_first_pixel_next    = slot_first_pixel_next | ({2{following_hot[i]}} & slot_first_pixel[2*i +: 2]);
            slot_last_pixel_next     = slot_last_pixel_next | ({2{following_hot[i]}} & slot_last_pixel[2*i +: 2]);
            slot_last_column_next    = slot_last_column_next | ({2{following_hot[i]}} & slot_last_column[2*i +: 2]);
            slot_first_row_next      = slot_first_row_next | ({3{following_hot[i]}} & slot_first_row[3*i +: 3]);
            slot_last_row_next       = slot_last_row_next | ({3{following_hot[i]}} & slot_last_row[3*i +: 3]);
            slot_first_tile_row_next = slot_first_tile_row_next | ({2{following_hot[i]}} & slot_first_tile_row[2*i +: 2]);
            window_waiting           = window_waiting | (current_hot[i] & slot_waiting[i]);
            window_returned          = window_returned | (current_hot[i] & returned[i]);
        end
    end

    // ROW POSITION
    wire       map_row    = in_map & (row >= first_row) & (row <= last_row);
    wire [2:0] map_offset = row - first_row;
    wire [3:0] tile_pos   = {2'd0, first_tile_row} + {1'b0, map_offset};
    wire [1:0] tile_row   = tile_pos[1:0];
    wire [1:0] band       = tile_pos[3:2];
    wire       band_end   = (tile_row == 2'd3) | (row == last_row);
    wire       row_end    = ~map_row | (column == last_column);
    wire       window_end = row_end & (row == height);

    // ITEM
    wire first_column = (column == 2'd0);
    wire final_column = (column == last_column);

    wire [1:0] item_first = first_column ? first_pixel : 2'd0;
    wire [1:0] item_last  = final_column ? last_pixel : 2'd3;
    wire [2:0] item_count = {1'b0, item_last} - {1'b0, item_first} + 3'd1;

    assign push_lead_zeros  = map_row ? (first_column ? {1'b0, left_zeros} : 4'd0) : ({1'b0, width} + 4'd1);
    assign push_pixels      = map_row ? item_count : 3'd0;
    assign push_first_pixel = item_first;
    assign push_trail_zeros = (map_row & final_column) ? right_zeros : 3'd0;
    assign push_last        = window_end;
    assign push_tile_end    = map_row & band_end;
    assign push_band        = band;
    assign push_column      = column;
    assign push_id          = id;

    // TILE HEADER OF THE ITEM
    reg         stored_valid;
    reg [57:0]  stored;
    integer     k;

    always @* begin
        stored_valid = 1'b0;
        stored       = 58'd0;
        for (i = 0; i < WINDOWS; i = i + 1) begin
            for (k = 0; k < 3; k = k + 1) begin
                stored_valid = stored_valid | (current_hot[i] & column_hot[k] & entry_valid[3*i + k]);
                stored       = stored | ({58{current_hot[i] & column_hot[k]}} & entry_data[174*i + 58*k +: 58]);
            end
        end
    end

    // A header that arrives in this cycle is used at once, which gives the first beat its cycle-3 mask read.
    // Its fields are selected whenever no header is stored and only the push waits for the header check,
    // so the macro read reaches the item fields and the mask address through muxes alone.
    wire [57:0] header = stored_valid ? stored : {return_chain, return_header};

    wire [7:0] first_segment = header[7:0];
    wire [5:0] row_offset    = (tile_row == 2'd1) ? header[13:8] :
                               (tile_row == 2'd2) ? header[19:14] :
                               (tile_row == 2'd3) ? header[25:20] : 6'd0;
    wire [2:0] segment_index = row_offset[5:3];

    wire [47:0] segments = {8'd0, header[57:26], first_segment};

    assign push_segment_a = segments[8*segment_index +: 8];
    assign push_segment_b = segments[8*segment_index + 8 +: 8];

    // TAKE THE ITEM
    wire lane = queue_tail[0];
    wire lane_ready = lane_free[lane];

    // The header check arrives late, so it enters the push last.
    wire push_ready  = loaded & queue_space & (~map_row | (stored_valid & lane_ready));
    wire push_header = loaded & queue_space & map_row & lane_ready & window_returned;

    assign push     = push_ready | (push_header & return_ok);

    // The same two without the header check. The queue loads an item's fields at its free tail entry on every
    // offer and counts the item on the push alone, so the header check reaches only the queue's pointers.
    assign push_offer = push_ready | push_header;
    assign finished = push & window_end;

    assign lane_load = (push & map_row) ? {lane, ~lane} : 2'b00;
    assign lane_bank = row_offset[2:0];
    assign lane_row  = push_segment_a;

    genvar s;
    generate
        for (s = 0; s < WINDOWS; s = s + 1) begin : g_release
            wire end_of_band = push & map_row & band_end & current_hot[s];

            assign release_column[3*s +: 3] = end_of_band ? (3'b001 << column) : 3'b000;

            // A column whose entry holds a header is walked with that stored header (stored_valid is set),
            // and then push equals push_ready. For such a column this equals release_column without the
            // header check; the slot needs the release only for a column whose entry is valid.
            wire stored_end = push_ready & map_row & band_end & current_hot[s];

            assign release_stored[3*s +: 3] = stored_end ? column_hot : 3'b000;
        end
    endgenerate

    assign walked = loaded ? current_hot : {WINDOWS{1'b0}};

    assign stalled_on_tile = loaded & map_row & ~stored_valid & ~(window_returned & return_ok) & window_waiting;

    // NEXT WINDOW
    wire take_next      = push & window_end & more_pending;
    wire take_allocated = allocating & (allocated == (push & window_end ? following : current)) & (~loaded | (push & window_end));

    // BAND END OF THE NEXT ROW
    // Registered for the slots' early lookups, and taken with the geometry for a window's first row.
    wire [2:0] next_row        = row + 3'd1;
    wire       next_map_row    = in_map & (next_row >= first_row) & (next_row <= last_row);
    wire [2:0] next_map_offset = next_row - first_row;
    wire [3:0] next_tile_pos   = {2'd0, first_tile_row} + {1'b0, next_map_offset};
    wire       next_band_end   = next_map_row & ((next_tile_pos[1:0] == 2'd3) | (next_row == last_row));

    always @(posedge clk) begin
        if (reset) begin
            walk_band_end <= 1'b0;
            walk_band     <= 2'd0;
        end else if (take_next) begin
            walk_band_end <= slot_in_map_next & (slot_first_row_next == 3'd0) & ((slot_first_tile_row_next == 2'd3) | (slot_last_row_next == 3'd0));
            walk_band     <= 2'd0;
        end else if (take_allocated) begin
            walk_band_end <= alloc_in_map & (alloc_first_row == 3'd0) & ((alloc_first_tile_row == 2'd3) | (alloc_last_row == 3'd0));
            walk_band     <= 2'd0;
        end else if (push & window_end) begin
            walk_band_end <= 1'b0;
            walk_band     <= 2'd0;
        end else if (push & row_end) begin
            walk_band_end <= next_band_end;
            walk_band     <= next_tile_pos[3:2];
        end
    end

    // ADVANCE

    always @(posedge clk) begin
        if (reset) begin
            current     <= {INDEX_BITS{1'b0}};
            current_hot <= {{(WINDOWS-1){1'b0}}, 1'b1};
            row         <= 3'd0;
            column      <= 2'd0;
            column_hot  <= 3'b001;
            loaded      <= 1'b0;
        end else begin
            if (push & window_end) begin
                current     <= following;
                current_hot <= following_hot;
                row         <= 3'd0;
                column      <= 2'd0;
                column_hot  <= 3'b001;
            end else if (push & row_end) begin
                row        <= row + 3'd1;
                column     <= 2'd0;
                column_hot <= 3'b001;
            end else if (push) begin
                column     <= column + 2'd1;
                column_hot <= {column_hot[1:0], 1'b0};
            end

            if (take_next | take_allocated)
                loaded <= 1'b1;
            else if (push & window_end)
                loaded <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            in_map         <= 1'b0;
            id             <= 4'd0;
            width          <= 3'd0;
            height         <= 3'd0;
            left_zeros     <= 3'd0;
            right_zeros    <= 3'd0;
            first_pixel    <= 2'd0;
            last_pixel     <= 2'd0;
            last_column    <= 2'd0;
            first_row      <= 3'd0;
            last_row       <= 3'd0;
            first_tile_row <= 2'd0;
        end else if (take_next) begin
            in_map         <= slot_in_map_next;
            id             <= slot_id_next;
            width          <= slot_width_next;
            height         <= slot_height_next;
            left_zeros     <= slot_left_zeros_next;
            right_zeros    <= slot_right_zeros_next;
            first_pixel    <= slot_first_pixel_next;
            last_pixel     <= slot_last_pixel_next;
            last_column    <= slot_last_column_next;
            first_row      <= slot_first_row_next;
            last_row       <= slot_last_row_next;
            first_tile_row <= slot_first_tile_row_next;
        end else if (take_allocated) begin
            in_map         <= alloc_in_map;
            id             <= alloc_id;
            width          <= alloc_width;
            height         <= alloc_height;
            left_zeros     <= alloc_left_zeros;
            right_zeros    <= alloc_right_zeros;
            first_pixel    <= alloc_first_pixel;
            last_pixel     <= alloc_last_pixel;
            last_column    <= alloc_last_column;
            first_row      <= alloc_first_row;
            last_row       <= alloc_last_row;
            first_tile_row <= alloc_first_tile_row;
        end
    end

endmodule
