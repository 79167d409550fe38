// ============================================================================
// sram_2p_model.v : two-port SRAM verification model of every size
// ============================================================================

`timescale 1ns/1ps

module sram_2p_model #(
    parameter WORDS      = 1024,
    parameter ADDR_BITS  = 10,
    parameter SIZE_CHARS = 7,
    parameter [8*SIZE_CHARS-1:0] SIZE_NAME = "1024x32"
) (
    A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
    B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
    B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM
);

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    input                  A_CLK, A_MEN, A_WEN, A_REN, A_DLY;
    input  [ADDR_BITS-1:0] A_ADDR;
    input  [31:0]          A_DIN, A_BM;
    output [31:0]          A_DOUT;
    input                  A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    input  [ADDR_BITS-1:0] A_BIST_ADDR;
    input  [31:0]          A_BIST_DIN, A_BIST_BM;

    input                  B_CLK, B_MEN, B_WEN, B_REN, B_DLY;
    input  [ADDR_BITS-1:0] B_ADDR;
    input  [31:0]          B_DIN, B_BM;
    output [31:0]          B_DOUT;
    input                  B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
    input  [ADDR_BITS-1:0] B_BIST_ADDR;
    input  [31:0]          B_BIST_DIN, B_BIST_BM;

    // ------------------------------------------------------------------------
    // Pin selection, index 0 port A, 1 port B
    // ------------------------------------------------------------------------

    wire [1:0]           clock;
    wire [1:0]           men;
    wire [1:0]           wen;
    wire [1:0]           ren;
    wire [ADDR_BITS-1:0] addr [0:1];
    wire [31:0]          din  [0:1];
    wire [31:0]          bm   [0:1];

    assign clock[0] = A_BIST_EN ? A_BIST_CLK  : A_CLK;
    assign men[0]   = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign wen[0]   = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign ren[0]   = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign addr[0]  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign din[0]   = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign bm[0]    = A_BIST_EN ? A_BIST_BM   : A_BM;

    assign clock[1] = B_BIST_EN ? B_BIST_CLK  : B_CLK;
    assign men[1]   = B_BIST_EN ? B_BIST_MEN  : B_MEN;
    assign wen[1]   = B_BIST_EN ? B_BIST_WEN  : B_WEN;
    assign ren[1]   = B_BIST_EN ? B_BIST_REN  : B_REN;
    assign addr[1]  = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    assign din[1]   = B_BIST_EN ? B_BIST_DIN  : B_DIN;
    assign bm[1]    = B_BIST_EN ? B_BIST_BM   : B_BM;

    // ------------------------------------------------------------------------
    // Array and read registers
    // ------------------------------------------------------------------------

    reg [31:0] memory [0:WORDS-1];
    reg [31:0] dout   [0:1];

    assign A_DOUT = dout[0];
    assign B_DOUT = dout[1];

    // last access of each port, for the same-edge check
    realtime            access_time  [0:1];
    reg [ADDR_BITS-1:0] access_addr  [0:1];
    reg                 access_write [0:1];
    reg                 access_read  [0:1];

    reg [1:0]           clock_last;
    reg                 fault_on;
    reg                 coupling_on;
    reg                 decoder_on;
    reg                 collision_error;
    integer             collisions;

    localparam FAULT_WORD  = WORDS / 2 + 5;
    localparam FAULT_BIT   = 13;
    localparam VICTIM_WORD = FAULT_WORD + 3;

    // Uninitialized words read as X in a four-state simulator. Verilator has
    // no X, so the words get a fixed pseudo-random pattern there instead.
    function [31:0] unknown_word(input integer index);
        reg [31:0] hash;
        begin
`ifdef VERILATOR
            hash = index * 32'h9E37_79B9 + WORDS * 32'h85EB_CA6B + 32'h27D4_EB2F;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'h2C1B_3C6D;
            unknown_word = hash ^ (hash >> 13);
`else
            unknown_word = 32'bx;
`endif
        end
    endfunction

    function [31:0] stuck(input [ADDR_BITS-1:0] address, input [31:0] word);
        stuck = (fault_on && address == FAULT_WORD[ADDR_BITS-1:0]) ? word | (32'd1 << FAULT_BIT) : word;
    endfunction

    // ------------------------------------------------------------------------
    // Start state and fault injection
    // ------------------------------------------------------------------------

    // +sram_fault=NAME[,NAME] makes one cell of every macro of that size
    // (1024x32, 512x32 or 256x32) stuck at 1, for the memory BIST check.
    // +sram_coupling and +sram_decoder take the same list. Their faults
    // reach a victim word above the faulty word, which a sweep that writes
    // every word in rising order before reading any never sees. The coupling
    // fault is one of port A: a write through port A that raises the faulty
    // bit also sets it in the victim, so only a test that writes through
    // both ports finds it. The decoder fault selects two words, and every
    // write of the faulty word also lands in the victim.
    function size_listed(input [8*64-1:0] list);
        integer position;
        begin
            size_listed = 1'b0;
            for (position = 0; position + SIZE_CHARS <= 64; position = position + 1)
                if (list[8*position +: 8*SIZE_CHARS] == SIZE_NAME &&
                    (position + SIZE_CHARS == 64 || list[8*(position+SIZE_CHARS) +: 8] == 8'h00 ||
                     list[8*(position+SIZE_CHARS) +: 8] == ",") &&
                    (position == 0 || list[8*(position-1) +: 8] == ","))
                    size_listed = 1'b1;
        end
    endfunction

    integer        word;
    reg [8*64-1:0] fault_list;
    reg [8*64-1:0] coupling_list;
    reg [8*64-1:0] decoder_list;

    initial begin
        fault_list      = 0;
        coupling_list   = 0;
        decoder_list    = 0;
        fault_on        = 1'b0;
        coupling_on     = 1'b0;
        decoder_on      = 1'b0;
        collision_error = $test$plusargs("sram_collision_error");
        collisions      = 0;
        if ($value$plusargs("sram_fault=%s", fault_list))
            fault_on = size_listed(fault_list);
        if ($value$plusargs("sram_coupling=%s", coupling_list))
            coupling_on = size_listed(coupling_list);
        if ($value$plusargs("sram_decoder=%s", decoder_list))
            decoder_on = size_listed(decoder_list);
        if (fault_on)
            $display("SRAM model %m: word %0d bit %0d stuck at 1", FAULT_WORD, FAULT_BIT);
        if (coupling_on)
            $display("SRAM model %m: bit %0d rising in word %0d through port A sets it in word %0d",
                     FAULT_BIT, FAULT_WORD, VICTIM_WORD);
        if (decoder_on)
            $display("SRAM model %m: writes of word %0d also reach word %0d", FAULT_WORD, VICTIM_WORD);
        for (word = 0; word < WORDS; word = word + 1)
            memory[word] = stuck(word[ADDR_BITS-1:0], unknown_word(word));
        dout[0]         = unknown_word(WORDS);
        dout[1]         = unknown_word(WORDS + 1);
        access_time[0]  = -1.0;
        access_time[1]  = -1.0;
        access_addr[0]  = 0;
        access_addr[1]  = 0;
        access_write[0] = 1'b0;
        access_write[1] = 1'b0;
        access_read[0]  = 1'b0;
        access_read[1]  = 1'b0;
        clock_last      = 2'b00;
    end

    // ------------------------------------------------------------------------
    // Port access at a rising port clock
    // ------------------------------------------------------------------------

    task access(input integer port);
        integer    other;
        integer    index;
        reg        clash;
        reg [31:0] merged;
        begin
            other = 1 - port;
            if (men[port] === 1'b0 || (men[port] === 1'b1 && wen[port] === 1'b0 && ren[port] === 1'b0)) begin
                // no operation
            end else if (men[port] !== 1'b1 || ^{wen[port], ren[port], addr[port]} === 1'bx) begin
                // unknown control corrupts what it may have touched
                if (ren[port] !== 1'b0)
                    dout[port] <= unknown_word(WORDS + port);
                if (wen[port] !== 1'b0) begin
                    if (^addr[port] === 1'bx)
                        for (index = 0; index < WORDS; index = index + 1)
                            memory[index] <= unknown_word(index);
                    else
                        memory[addr[port]] <= unknown_word(addr[port]);
                end
            end else begin
                clash = access_time[other] == $realtime && access_addr[other] == addr[port] &&
                        ((wen[port] && (access_read[other] || access_write[other])) ||
                         (ren[port] && access_write[other]));
                merged = (memory[addr[port]] & ~bm[port]) | (din[port] & bm[port]);

                if (wen[port])
                    memory[addr[port]] <= (clash && access_write[other]) ? unknown_word(addr[port])
                                                                         : stuck(addr[port], merged);
                if (ren[port])
                    dout[port] <= clash ? unknown_word(WORDS + 2 * collisions + port)
                                        : stuck(addr[port], wen[port] ? merged : memory[addr[port]]);

                // planted faults on the victim word
                if (wen[port] && addr[port] == FAULT_WORD[ADDR_BITS-1:0]) begin
                    if (coupling_on && port == 0 && !memory[FAULT_WORD][FAULT_BIT] && merged[FAULT_BIT])
                        memory[VICTIM_WORD][FAULT_BIT] <= 1'b1;
                    if (decoder_on)
                        memory[VICTIM_WORD] <= merged;
                end

                // Two ports on one word at one edge have no defined outcome.
                // The read data or the written word is corrupted so that any
                // use of it shows in the output. Under +sram_collision_error
                // every collision is also an error.
                if (clash) begin
                    if (collision_error)
                        $error("%m: port %0s %0s and port %0s %0s of word %0d at the same edge",
                               port == 1 ? "B" : "A", wen[port] ? "write" : "read",
                               other == 1 ? "B" : "A", access_write[other] ? "write" : "read", addr[port]);
                    else if (collisions == 0)
                        $display("SRAM model %m: two accesses to word %0d at the same edge at %0t, data corrupted",
                                 addr[port], $time);
                    collisions = collisions + 1;
                    if (wen[port] && access_read[other])
                        dout[other] <= unknown_word(WORDS + 2 * collisions + other);
                end

                access_time[port]  = $realtime;
                access_addr[port]  = addr[port];
                access_write[port] = wen[port];
                access_read[port]  = ren[port];
            end
        end
    endtask

    // One process serves both ports, so that edges of A and B in one time
    // step see each other whatever the order in which they are evaluated.
    always @(posedge clock[0] or negedge clock[0] or posedge clock[1] or negedge clock[1]) begin
        if (clock[0] === 1'b1 && clock_last[0] !== 1'b1)
            access(0);
        if (clock[1] === 1'b1 && clock_last[1] !== 1'b1)
            access(1);
        clock_last = clock;
    end

endmodule
