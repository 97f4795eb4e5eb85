// Two-word write queue of one data bank.
module staging_queue (
    input          clk,
    input          reset,
    input          scan_en,

    // ENQUEUE
    input          push_one,
    input          push_two,      // mask word, then data word, into an empty queue
    input          two_here,      // a mask word and a data word are offered (push_two without the room check)
    input          mask_here,     // the first word pushed is the mask word
    input  [136:0] mask_word,     // {tag, row, data}
    input  [136:0] data_word,

    // BANK SIDE
    input          grant,
    output         head_valid,
    output         full,
    output [135:0] head_word,     // {row, data}

    // TILE TAGS HELD
    output [1:0]   tag_held
);

    // The words stay in place and two pointers move, so the bank grant, which arrives late, steers only the
    // pointer and valid flops and never the word registers.
    reg          read_pointer;
    reg          write_pointer;
    reg  [1:0]   entry_valid;
    reg  [136:0] entry_0;
    reg  [136:0] entry_1;

    wire pop  = grant & head_valid;
    wire push = push_one | push_two;

    // POINTERS AND VALID BITS
    wire [1:0] pushed = push_two ? 2'b11 :
                        push_one ? (write_pointer ? 2'b10 : 2'b01) :
                                   2'b00;
    wire [1:0] popped = pop ? (read_pointer ? 2'b10 : 2'b01) : 2'b00;

    always @(posedge clk) begin
        if (reset) begin
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
            entry_valid   <= 2'b00;
        end else begin
            entry_valid <= (entry_valid & ~popped) | pushed;
            if (pop)
                read_pointer <= ~read_pointer;
            if (push_one)
                write_pointer <= ~write_pointer;
        end
    end

    // ENTRY REGISTERS
    // A double push writes the mask word at the write pointer and the data word behind it.
    wire load_0 = push_two | (push_one & ~write_pointer);
    wire load_1 = push_two | (push_one & write_pointer);

    // The word multiplexers are steered by what is offered, not by what is pushed: an entry takes its word
    // only when its load is set, and then two_here equals push_two. The room check of all eight queues thus
    // reaches only the loads (clock gate enables), pointers and valid bits, not the 274 word multiplexers.
    wire mask_into_0 = two_here ? ~write_pointer : mask_here;
    wire mask_into_1 = two_here ? write_pointer : mask_here;

    wire entry_0_clk;
    wire entry_1_clk;

    clock_gate u_entry_0_gate (
        .clk     (clk),
        .enable  (load_0 | reset),
        .test_en (scan_en),
        .gclk    (entry_0_clk)
    );

    clock_gate u_entry_1_gate (
        .clk     (clk),
        .enable  (load_1 | reset),
        .test_en (scan_en),
        .gclk    (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0 <= mask_into_0 ? mask_word : data_word;
    end

    always @(posedge entry_1_clk) begin
        entry_1 <= mask_into_1 ? mask_word : data_word;
    end

    // HEAD
    wire [136:0] head = read_pointer ? entry_1 : entry_0;

    assign head_valid = |(entry_valid & (read_pointer ? 2'b10 : 2'b01));
    assign full       = &entry_valid;
    assign head_word  = head[135:0];

    assign tag_held[0] = (entry_valid[0] & ~entry_0[136]) | (entry_valid[1] & ~entry_1[136]);
    assign tag_held[1] = (entry_valid[0] & entry_0[136]) | (entry_valid[1] & entry_1[136]);

endmodule
