// Queue items in request order and the data pipeline's read issue, one beat a cycle.
module descriptor_queue #(
    parameter ENTRIES    = 6,
    parameter QUEUE_BITS = 3
) (
    input                         clk,
    input                         reset,
    input                         scan_en,

    // ITEMS FROM THE SEQUENCER
    input                         push,
    input                         offer,           // push without the header check, at a free tail entry
    input  [3:0]                  push_lead_zeros,
    input  [2:0]                  push_pixels,
    input  [1:0]                  push_first_pixel,
    input  [2:0]                  push_trail_zeros,
    input                         push_last,
    input                         push_tile_end,
    input  [1:0]                  push_band,
    input  [1:0]                  push_column,
    input  [7:0]                  push_segment_a,
    input  [7:0]                  push_segment_b,
    input  [3:0]                  push_id,
    output                        space,
    output reg [QUEUE_BITS-1:0]   tail,
    output                        empty,

    // DESCRIPTORS FROM THE LANES
    input  [1:0]                  write,
    input  [2*QUEUE_BITS-1:0]     write_entry,
    input  [351:0]                write_data,

    // DATA READS
    input                         issue_ok,
    output [2:0]                  dp_valid,
    output [8:0]                  dp_bank,
    output [23:0]                 dp_row,

    // BEAT TO THE DATA PIPELINE
    output                        beat,
    output                        beat_last,
    output [3:0]                  beat_id,
    output [2:0]                  beat_bank,
    output [3:0]                  beat_rotation,
    output [31:0]                 beat_mask,

    // PROGRESS OF THE OLDEST WINDOW
    output                        window_done,
    output                        tile_done,
    output [1:0]                  tile_done_band,
    output [1:0]                  tile_done_column
);

    localparam LEAD  = 2'd0;
    localparam PIXEL = 2'd1;
    localparam TRAIL = 2'd2;

    reg [QUEUE_BITS-1:0] head;
    reg [QUEUE_BITS:0]   count;
    reg [ENTRIES-1:0]    used;
    reg [ENTRIES-1:0]    ready;
    reg [ENTRIES-1:0]    head_hot;

    wire [QUEUE_BITS-1:0] last_entry = ENTRIES - 1;
    wire [QUEUE_BITS-1:0] entry_one  = 1;
    wire [QUEUE_BITS-1:0] next_head  = (head == last_entry) ? {QUEUE_BITS{1'b0}} : head + entry_one;
    wire [QUEUE_BITS-1:0] next_tail  = (tail == last_entry) ? {QUEUE_BITS{1'b0}} : tail + entry_one;

    // ENTRIES
    wire [4*ENTRIES-1:0] entry_lead;
    wire [3*ENTRIES-1:0] entry_pixels;
    wire [2*ENTRIES-1:0] entry_first;
    wire [3*ENTRIES-1:0] entry_trail;
    wire [ENTRIES-1:0]   entry_last;
    wire [ENTRIES-1:0]   entry_tile_end;
    wire [2*ENTRIES-1:0] entry_band;
    wire [2*ENTRIES-1:0] entry_column;
    wire [8*ENTRIES-1:0] entry_segment_a;
    wire [8*ENTRIES-1:0] entry_segment_b;
    wire [4*ENTRIES-1:0] entry_id;
    wire [176*ENTRIES-1:0] entry_pixel;

    wire finish;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            // Lane e[0] serves entry e, so every entry is written by one lane only.
            wire lane_write = write[e % 2] & (write_entry[QUEUE_BITS*(e % 2) +: QUEUE_BITS] == e);
            wire take       = push & (tail == e);
            // An offer comes only with space, when the tail entry is free, and the fields of a free entry are
            // never read (an entry is copied to the beat state only while used). Every push is an offer, so
            // every item taken carries its fields, and the header check reaches only used, ready and the
            // pointers.
            wire fill       = offer & (tail == e);
            wire pixel_clk;

            reg [3:0]   item_lead;
            reg [2:0]   item_pixels;
            reg [1:0]   item_first;
            reg [2:0]   item_trail;
            reg         item_last;
            reg         item_tile_end;
            reg [1:0]   item_band;
            reg [1:0]   item_column;
            reg [7:0]   item_segment_a;
            reg [7:0]   item_segment_b;
            reg [3:0]   item_id;
            reg [175:0] item_pixel;

            clock_gate u_pixel_gate (
                .clk     (clk),
                .enable  (lane_write | reset),
                .test_en (scan_en),
                .gclk    (pixel_clk)
            );

            // A plain enabled register: a clock gate's enable setup did not close at SS.
            always @(posedge clk) begin
                if (fill | reset) begin
                    item_lead      <= push_lead_zeros;
                    item_pixels    <= push_pixels;
                    item_first     <= push_first_pixel;
                    item_trail     <= push_trail_zeros;
                    item_last      <= push_last;
                    item_tile_end  <= push_tile_end;
                    item_band      <= push_band;
                    item_column    <= push_column;
                    item_segment_a <= push_segment_a;
                    item_segment_b <= push_segment_b;
                    item_id        <= push_id;
                end
            end

            always @(posedge pixel_clk) begin
                item_pixel <= write_data[176*(e % 2) +: 176];
            end

            always @(posedge clk) begin
                if (reset) begin
                    used[e]  <= 1'b0;
                    ready[e] <= 1'b0;
                end else if (take) begin
                    used[e]  <= 1'b1;
                    ready[e] <= (push_pixels == 3'd0);
                end else begin
                    if (finish & head_hot[e])
                        used[e] <= 1'b0;
                    if (finish & head_hot[e])
                        ready[e] <= 1'b0;
                    else if (lane_write)
                        ready[e] <= 1'b1;
                end
            end

            assign entry_lead[4*e +: 4]      = item_lead;
            assign entry_pixels[3*e +: 3]    = item_pixels;
            assign entry_first[2*e +: 2]     = item_first;
            assign entry_trail[3*e +: 3]     = item_trail;
            assign entry_last[e]             = item_last;
            assign entry_tile_end[e]         = item_tile_end;
            assign entry_band[2*e +: 2]      = item_band;
            assign entry_column[2*e +: 2]    = item_column;
            assign entry_segment_a[8*e +: 8] = item_segment_a;
            assign entry_segment_b[8*e +: 8] = item_segment_b;
            assign entry_id[4*e +: 4]        = item_id;
            assign entry_pixel[176*e +: 176] = item_pixel;
        end
    endgenerate

    // BEAT STATE
    // The head entry's item fields are copied when the entry starts, so the read issue and the end of an
    // entry depend on local registers only.
    reg                fresh;
    reg [1:0]          phase;
    reg [3:0]          left;
    reg [1:0]          pixel;
    reg [3:0]          pixel_hot;
    reg [2:0]          pixels;
    reg [1:0]          first;
    reg [2:0]          trail;
    reg                last;
    reg                tile_end;
    reg [1:0]          band;
    reg [1:0]          column;
    reg [7:0]          segment_a;
    reg [7:0]          segment_b;
    reg [3:0]          id;

    // ENTRY TO START
    wire                  start      = fresh & used[head];
    wire [QUEUE_BITS-1:0] entry      = start ? head : next_head;
    wire [3:0]            new_lead   = entry_lead[4*entry +: 4];
    wire [2:0]            new_pixels = entry_pixels[3*entry +: 3];
    wire [1:0]            new_first  = entry_first[2*entry +: 2];
    wire [2:0]            new_trail  = entry_trail[3*entry +: 3];
    wire [1:0]            new_phase  = (new_lead != 4'd0) ? LEAD : ((new_pixels != 3'd0) ? PIXEL : TRAIL);
    wire [3:0]            new_left   = (new_lead != 4'd0) ? new_lead : ((new_pixels != 3'd0) ? {1'b0, new_pixels} : {1'b0, new_trail});

    reg [ENTRIES-1:0] next_head_hot;

    always @* begin
        next_head_hot = {head_hot[ENTRIES-2:0], head_hot[ENTRIES-1]};
    end

    wire head_ready = (ready & head_hot) != {ENTRIES{1'b0}};

    // The head beat moves into the request register when it is empty or issues in this cycle.
    reg  request_valid;
    wire request_open = ~request_valid | issue_ok;
    wire queue_beat   = ~fresh & head_ready & request_open;

    wire phase_end = (left == 4'd1);
    wire entry_end = phase_end & ((phase == TRAIL) | ((phase == PIXEL) & (trail == 3'd0)) | ((phase == LEAD) & (pixels == 3'd0) & (trail == 3'd0)));

    assign finish = queue_beat & entry_end;

    wire renew = start | (finish & used[next_head]);

    always @(posedge clk) begin
        if (reset) begin
            fresh     <= 1'b1;
            phase     <= LEAD;
            left      <= 4'd0;
            pixel     <= 2'd0;
            pixel_hot <= 4'b0001;
            head_hot  <= {{(ENTRIES-1){1'b0}}, 1'b1};
        end else begin
            if (finish)
                head_hot <= next_head_hot;

            if (renew) begin
                fresh     <= 1'b0;
                phase     <= new_phase;
                left      <= new_left;
                pixel     <= new_first;
                pixel_hot <= 4'b0001 << new_first;
            end else if (finish) begin
                fresh <= 1'b1;
            end else if (queue_beat & phase_end & (phase == LEAD) & (pixels != 3'd0)) begin
                phase     <= PIXEL;
                left      <= {1'b0, pixels};
                pixel     <= first;
                pixel_hot <= 4'b0001 << first;
            end else if (queue_beat & phase_end) begin
                phase <= TRAIL;
                left  <= {1'b0, trail};
            end else if (queue_beat) begin
                left <= left - 4'd1;
                if (phase == PIXEL) begin
                    pixel     <= pixel + 2'd1;
                    pixel_hot <= {pixel_hot[2:0], 1'b0};
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pixels    <= 3'd0;
            first     <= 2'd0;
            trail     <= 3'd0;
            last      <= 1'b0;
            tile_end  <= 1'b0;
            band      <= 2'd0;
            column    <= 2'd0;
            segment_a <= 8'd0;
            segment_b <= 8'd0;
            id        <= 4'd0;
        end else if (renew) begin
            pixels    <= new_pixels;
            first     <= new_first;
            trail     <= new_trail;
            last      <= entry_last[entry];
            tile_end  <= entry_tile_end[entry];
            band      <= entry_band[2*entry +: 2];
            column    <= entry_column[2*entry +: 2];
            segment_a <= entry_segment_a[8*entry +: 8];
            segment_b <= entry_segment_b[8*entry +: 8];
            id        <= entry_id[4*entry +: 4];
        end
    end

    // QUEUE POINTERS
    always @(posedge clk) begin
        if (reset) begin
            head  <= {QUEUE_BITS{1'b0}};
            tail  <= {QUEUE_BITS{1'b0}};
            count <= {(QUEUE_BITS+1){1'b0}};
        end else begin
            if (finish)
                head <= next_head;
            if (push)
                tail <= next_tail;
            count <= count + {{QUEUE_BITS{1'b0}}, push} - {{QUEUE_BITS{1'b0}}, finish};
        end
    end

    assign space = (count != ENTRIES);
    assign empty = (count == {(QUEUE_BITS+1){1'b0}}) & ~request_valid;

    // PIXEL OF THE BEAT
    reg [43:0] descriptor;
    integer n;
    integer m;

    always @* begin
        descriptor = 44'd0;
        for (n = 0; n < ENTRIES; n = n + 1)
            for (m = 0; m < 4; m = m + 1)
                descriptor = descriptor | ({44{head_hot[n] & pixel_hot[m]}} & entry_pixel[176*n + 44*m +: 44]);
    end

    wire       reading      = (phase == PIXEL);
    wire [2:0] first_bank   = descriptor[34:32];
    wire [2:0] upper        = descriptor[37:35];
    wire [1:0] words        = descriptor[39:38];
    wire [2:0] second_bank  = first_bank + 3'd1;
    wire [2:0] third_bank   = first_bank + 3'd2;

    // REQUEST REGISTER
    // The bank addresses of a beat are registered a cycle before the read, so only the bank arbiter's mux
    // lies between these flops and the macro pins.
    reg [2:0]  request_reads;
    reg [8:0]  request_bank;
    reg [23:0] request_row;
    reg        request_last;
    reg        request_tile_end;
    reg [1:0]  request_band;
    reg [1:0]  request_column;
    reg [3:0]  request_id;
    reg [3:0]  request_rotation;
    reg [31:0] request_mask;

    wire request_clk;

    clock_gate u_request_gate (
        .clk     (clk),
        .enable  (queue_beat | reset),
        .test_en (scan_en),
        .gclk    (request_clk)
    );

    always @(posedge clk) begin
        if (reset)
            request_valid <= 1'b0;
        else if (request_open)
            request_valid <= queue_beat;
    end

    always @(posedge request_clk) begin
        request_reads[0]   <= reading & (words != 2'd0);
        request_reads[1]   <= reading & words[1];
        request_reads[2]   <= reading & (words == 2'd3);
        request_bank       <= {third_bank, second_bank, first_bank};
        request_row[7:0]   <= upper[0] ? segment_b : segment_a;
        request_row[15:8]  <= upper[1] ? segment_b : segment_a;
        request_row[23:16] <= upper[2] ? segment_b : segment_a;
        request_last       <= entry_end & last;
        request_tile_end   <= entry_end & tile_end;
        request_band       <= band;
        request_column     <= column;
        request_id         <= id;
        request_rotation   <= descriptor[43:40];
        request_mask       <= reading ? descriptor[31:0] : 32'd0;
    end

    // READ ISSUE
    assign beat = request_valid & issue_ok;

    assign dp_valid = beat ? request_reads : 3'd0;
    assign dp_bank  = request_bank;
    assign dp_row   = request_row;

    assign beat_last     = request_last;
    assign beat_id       = request_id;
    assign beat_bank     = request_bank[2:0];
    assign beat_rotation = request_rotation;
    assign beat_mask     = request_mask;

    // PROGRESS
    // A window or tile is done when its last beat issues its reads, not when it leaves the queue.
    assign window_done      = beat & request_last;
    assign tile_done        = beat & request_tile_end;
    assign tile_done_band   = request_band;
    assign tile_done_column = request_column;

endmodule
