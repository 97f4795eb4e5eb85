// Header lookups of the request port and the window slots, one a cycle, the oldest window first.
module lookup_arbiter #(
    parameter WINDOWS    = 8,
    parameter INDEX_BITS = 3
) (
    input                       clk,
    input                       reset,

    // SLOT REQUESTS
    input  [WINDOWS-1:0]        want,
    input  [WINDOWS-1:0]        walked,
    input  [INDEX_BITS-1:0]     oldest,
    input  [WINDOWS*9-1:0]      slot_tile_x,
    input  [WINDOWS*9-1:0]      slot_tile_y,
    input  [WINDOWS*8-1:0]      slot_index,
    input  [WINDOWS*2-1:0]      slot_layer,
    output [WINDOWS-1:0]        select,
    output [WINDOWS-1:0]        issue,
    output                      busy,

    // REQUEST PORT
    input                       port_moving,
    input                       port_in_map,
    input  [WINDOWS-1:0]        port_target,
    input  [8:0]                port_tile_x,
    input  [8:0]                port_tile_y,
    input  [7:0]                port_slot,
    input  [1:0]                port_layer,
    input                       port_discard,
    output                      port_granted,

    // HEADER STORE
    output                      lk_valid,
    output [7:0]                lk_slot,
    input                       lk_grant,
    input                       lk_closed,
    input  [1:0]                lk_count,
    input  [63:0]               hs_header,

    // RETURN
    output [WINDOWS-1:0]        returned,
    output                      return_ok,
    output                      return_discard,
    output [7:0]                return_tile_slot,
    output [1:0]                return_count
);

    // LOOKUP REGISTER
    reg               request_valid;
    reg [WINDOWS-1:0] request_owner;
    reg [7:0]         request_slot;
    reg [8:0]         request_tile_x;
    reg [8:0]         request_tile_y;
    reg [1:0]         request_layer;

    // The request port's first lookup goes ahead of the register and does not wait for the window's map
    // check, which keeps the port's path to the header macro short. The header of a window with no pixel
    // inside the map is dropped on return.
    assign lk_valid = port_moving | request_valid;
    assign lk_slot  = port_moving ? port_slot : request_slot;

    assign port_granted = port_moving & lk_grant;

    wire request_issued = request_valid & ~port_moving & lk_grant;
    wire request_open   = ~request_valid | request_issued;

    assign issue = request_issued ? request_owner : {WINDOWS{1'b0}};

    // WALKED WINDOW FIRST, THEN THE OLDEST
    // Requests of the other windows are taken from a register, one cycle late, which keeps the
    // sequencer's position out of the path to the lookup register. The walked window's request is live,
    // because its next band is looked up while it reads the last row of the band before.
    reg [WINDOWS-1:0] want_late;
    reg [WINDOWS-1:0] not_older;
    integer i;

    always @* begin
        for (i = 0; i < WINDOWS; i = i + 1)
            not_older[i] = (i >= oldest);
    end

    wire [WINDOWS-1:0] walked_want = want & walked;
    wire [WINDOWS-1:0] lookahead   = want_late & ~walked;
    wire [WINDOWS-1:0] ahead_late  = lookahead & not_older;
    wire [WINDOWS-1:0] candidates  = (ahead_late != {WINDOWS{1'b0}}) ? ahead_late : lookahead;
    wire [WINDOWS-1:0] oldest_want = candidates & (~candidates + {{(WINDOWS-1){1'b0}}, 1'b1});
    wire [WINDOWS-1:0] chosen      = (walked_want != {WINDOWS{1'b0}}) ? walked_want : oldest_want;

    assign select = request_open ? chosen : {WINDOWS{1'b0}};

    always @(posedge clk) begin
        if (reset)
            want_late <= {WINDOWS{1'b0}};
        else
            want_late <= want & ~select;
    end

    // CHOSEN SLOT'S TILE
    reg [8:0] chosen_tile_x;
    reg [8:0] chosen_tile_y;
    reg [7:0] chosen_slot;
    reg [1:0] chosen_layer;

    always @* begin
        chosen_tile_x = 9'd0;
        chosen_tile_y = 9'd0;
        chosen_slot   = 8'd0;
        chosen_layer  = 2'd0;
        for (i = 0; i < WINDOWS; i = i + 1) begin
            chosen_tile_x = chosen_tile_x | ({9{chosen[i]}} & slot_tile_x[9*i +: 9]);
            chosen_tile_y = chosen_tile_y | ({9{chosen[i]}} & slot_tile_y[9*i +: 9]);
            chosen_slot   = chosen_slot | ({8{chosen[i]}} & slot_index[8*i +: 8]);
            chosen_layer  = chosen_layer | ({2{chosen[i]}} & slot_layer[2*i +: 2]);
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            request_valid  <= 1'b0;
            request_owner  <= {WINDOWS{1'b0}};
            request_slot   <= 8'd0;
            request_tile_x <= 9'd0;
            request_tile_y <= 9'd0;
            request_layer  <= 2'd0;
        end else if (request_open) begin
            request_valid  <= (chosen != {WINDOWS{1'b0}});
            request_owner  <= chosen;
            request_slot   <= chosen_slot;
            request_tile_x <= chosen_tile_x;
            request_tile_y <= chosen_tile_y;
            request_layer  <= chosen_layer;
        end
    end

    // LOOKUP IN FLIGHT
    reg               flight_valid;
    reg [WINDOWS-1:0] flight_owner;
    reg [7:0]         flight_slot;
    reg [8:0]         flight_tile_x;
    reg [8:0]         flight_tile_y;
    reg [1:0]         flight_layer;
    reg               flight_closed;
    reg [1:0]         flight_count;
    reg               flight_discard;

    always @(posedge clk) begin
        if (reset) begin
            flight_valid   <= 1'b0;
            flight_owner   <= {WINDOWS{1'b0}};
            flight_slot    <= 8'd0;
            flight_tile_x  <= 9'd0;
            flight_tile_y  <= 9'd0;
            flight_layer   <= 2'd0;
            flight_closed  <= 1'b0;
            flight_count   <= 2'd0;
            flight_discard <= 1'b0;
        end else begin
            flight_valid   <= port_granted | request_issued;
            flight_owner   <= port_granted ? port_target : request_owner;
            flight_slot    <= port_granted ? port_slot : request_slot;
            flight_tile_x  <= port_granted ? port_tile_x : request_tile_x;
            flight_tile_y  <= port_granted ? port_tile_y : request_tile_y;
            flight_layer   <= port_granted ? port_layer : request_layer;
            flight_closed  <= lk_closed;
            flight_count   <= lk_count;
            flight_discard <= port_granted & (port_discard | ~port_in_map);
        end
    end

    // HEADER CHECK
    wire header_match = (hs_header[1:0] == flight_layer) & (hs_header[10:2] == flight_tile_x) & (hs_header[19:11] == flight_tile_y);

    assign returned         = flight_valid ? flight_owner : {WINDOWS{1'b0}};
    assign return_ok        = (flight_closed & ~flight_discard) & header_match;
    assign return_discard   = flight_discard;
    assign return_tile_slot = flight_slot;
    assign return_count     = flight_count;

    assign busy = request_valid | flight_valid;

endmodule
