// Release port, header read-modify-write and segment frees.
module release_path (
    input         clk,
    input         reset,
    input         scan_en,
    input  [11:0] layer_stripe,

    // RELEASE PORT
    input         rl_valid,
    output        rl_ready,
    input  [1:0]  rl_layer,
    input  [8:0]  rl_tile_x,
    input  [8:0]  rl_tile_y,

    // ORDERING AGAINST WINDOWS
    output        rel_check_valid,
    output [1:0]  rel_check_layer,
    output [8:0]  rel_check_x,
    output [8:0]  rel_check_y,
    input         rel_blocked,
    output        rel_pending,
    output [7:0]  rel_slot,
    output        rel_done,

    // HEADER READ-MODIFY-WRITE
    output        hr_read,
    output [7:0]  hr_slot,
    input         hr_ready,
    output        hr_write,
    output [7:0]  hr_wslot,
    output [63:0] hr_wheader,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0] hs_header,            // [63:56] are zero by format
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0] hs_chain,

    // SLOT STATE
    input         check_closed,         // slot rel_slot is closed
    input         wt_close,
    input  [7:0]  wt_close_slot,

    // FREES
    output        fr_valid,
    output [4:0]  fr_mask,
    output [39:0] fr_segments,
    output        bad_release
);

    // CONTROL STATE
    reg ready;
    reg pending;
    reg reading;                        // header and chain read requested
    reg holding;                        // waiting for earlier windows or for the tile's close
    reg checking;                       // header and chain data on hs_header and hs_chain
    reg blocked;                        // an earlier window still reads the tile
    reg finishing;                      // write-back, free or drop at the end of this cycle
    reg write_back;
    reg free;
    reg bad;

    // PORT REGISTER
    reg [1:0] layer;
    reg [8:0] tile_x;
    reg [8:0] tile_y;
    reg [7:0] slot;

    assign rl_ready = ready & ~reset;

    wire accept = rl_valid & rl_ready;

    // SLOT INDEX
    wire [7:0] slot_index;

    tile_slot_index u_slot_index (
        .layer_stripe (layer_stripe),
        .layer        (layer),
        .tile_x       (tile_x),
        .tile_y       (tile_y),
        .slot         (slot_index)
    );

    // HEADER CHECK
    wire [3:0] readers = hs_header[55:52];
    wire [5:0] length = hs_header[33:28];
    wire header_match = hs_header[19:0] == {tile_y, tile_x, layer};
    wire resident = check_closed & header_match & (readers != 4'd0);
    wire last_reader = readers == 4'd1;

    // A tile that closes in the check cycle is checked again from a new read, so that the outcome
    // follows the slot state of the cycle in which the release takes effect.
    wire closing = wt_close & (wt_close_slot == slot);
    wire decided = checking & ~closing;

    // Only a release that frees its tile waits for the earlier windows on it. One that leaves a reader
    // takes effect at once, because a held release holds every later one and the port would hang.
    wire effect = ~blocked | (resident & ~last_reader);
    wire recheck = holding & (~rel_blocked | closing);

    // SEQUENCE
    // rel_blocked is sampled with the header read. It never rises again once low, because only windows
    // accepted before the release raise it. A held release reads again when the windows have read the tile
    // or when a tile closes in its slot. The port is ready again in the finishing cycle, so the next release
    // can be taken as this one takes effect.
    always @(posedge clk) begin
        if (reset) begin
            ready <= 1'b1;
            pending <= 1'b0;
            reading <= 1'b0;
            holding <= 1'b0;
            checking <= 1'b0;
            blocked <= 1'b0;
            finishing <= 1'b0;
            write_back <= 1'b0;
            free <= 1'b0;
            bad <= 1'b0;
        end
        else begin
            ready <= (ready & ~accept) | (decided & effect);
            pending <= accept | (pending & ~finishing);
            reading <= accept | (reading & ~hr_ready) | recheck | (checking & closing);
            holding <= (holding & ~recheck) | (decided & ~effect);
            checking <= reading & hr_ready;
            if (reading & hr_ready)
                blocked <= rel_blocked;
            finishing <= decided & effect;
            write_back <= decided & effect & resident & ~last_reader;
            free <= decided & effect & resident & last_reader;
            bad <= decided & effect & ~resident;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            layer <= 2'd0;
            tile_x <= 9'd0;
            tile_y <= 9'd0;
            slot <= 8'd0;
        end
        else begin
            if (accept) begin
                layer <= rl_layer;
                tile_x <= rl_tile_x;
                tile_y <= rl_tile_y;
            end
            if (reading)
                slot <= slot_index;
        end
    end

    // HEADER AND CHAIN WORD
    wire data_clk;

    clock_gate u_data_gate (
        .clk     (clk),
        .enable  (checking | reset),
        .test_en (scan_en),
        .gclk    (data_clk)
    );

    reg [31:0] header_fields;           // header bits [51:20]
    reg [3:0]  readers_left;
    reg [31:0] chain;
    reg [3:0]  more_segments;           // segments 1 to 4 in use

    always @(posedge data_clk) begin
        if (reset) begin
            header_fields <= 32'd0;
            readers_left <= 4'd0;
            chain <= 32'd0;
            more_segments <= 4'd0;
        end
        else begin
            header_fields <= hs_header[51:20];
            readers_left <= readers - 4'd1;
            chain <= hs_chain;
            more_segments <= {length > 6'd32, length > 6'd24, length > 6'd16, length > 6'd8};
        end
    end

    // OUTPUTS
    assign rel_check_valid = pending;
    assign rel_check_layer = layer;
    assign rel_check_x = tile_x;
    assign rel_check_y = tile_y;
    assign rel_pending = pending;
    assign rel_slot = slot;
    assign rel_done = finishing;

    assign hr_read = reading;
    assign hr_slot = slot_index;
    assign hr_write = write_back;
    assign hr_wslot = slot;
    assign hr_wheader = {8'd0, readers_left, header_fields, tile_y, tile_x, layer};

    assign fr_valid = free;
    assign fr_mask = {more_segments, 1'b1};
    assign fr_segments = {chain, header_fields[7:0]};
    assign bad_release = bad;

endmodule
