// ===========================================================================
// bfd_handoff.v  Handoff buffer copy, drain and output ports
// ===========================================================================

module bfd_handoff (
    input  wire         clk,
    input  wire         core_reset,

    // copy slots
    input  wire         copy_start,
    input  wire         copy_read,
    input  wire [7:0]   copy_word,
    input  wire         copy_low,
    input  wire         copy_high,
    input  wire         copy_history,
    input  wire         copy_write,
    input  wire         copy_first,
    input  wire         copy_last,
    input  wire [31:0]  copy_status,

    // working memory read data
    input  wire [63:0]  dec0_read_data,
    input  wire [63:0]  dec1_read_data,
    input  wire [63:0]  his0_read_data,
    input  wire [63:0]  his1_read_data,

    // handoff buffer
    output wire         hb_ce,
    output wire         hb_we,
    output wire [7:0]   hb_addr,
    output wire [127:0] hb_wdata,
    input  wire [127:0] hb_rdata,

    // host port
    output reg          host_valid,
    input  wire         host_ready,
    output wire [127:0] host_data,
    output wire         host_last,
    output wire [31:0]  host_status,

    // fallback port
    output reg          fb_valid,
    input  wire         fb_ready,
    output wire [127:0] fb_data,
    output wire         fb_last,
    output wire [31:0]  fb_status,

    // sequencer and clock gate
    output wire         handoff_empty,
    output wire         handoff_clock_enable
);

    localparam [7:0] LAST_HOST_WORD = 8'd67;
    localparam [7:0] LAST_FB_WORD   = 8'd143;

    // ========================================================================
    // Buffer state
    // ========================================================================

    // Set when a copy starts and cleared by the last beat of the transfer
    reg  busy;
    reg  [31:0] buffer_status;
    reg  fallback;
    wire last_beat;

    always @(posedge clk) begin
        if (core_reset) begin
            busy <= 1'b0;
        end else if (copy_start) begin
            busy <= 1'b1;
        end else if (last_beat) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            buffer_status <= 32'd0;
            fallback      <= 1'b0;
        end else if (copy_read & copy_first) begin
            buffer_status <= copy_status;
            fallback      <= copy_status[1:0] != 2'd0;
        end
    end

    assign handoff_empty        = ~busy;
    assign handoff_clock_enable = core_reset | busy | copy_start;

    // ========================================================================
    // Copy
    // ========================================================================

    // Read data leaves the working memory one cycle after its read and is
    // written to the buffer one cycle after that.
    reg        read_valid;
    reg  [7:0] read_word;
    reg        read_low;
    reg        read_high;
    reg        read_history;
    reg        read_write;
    reg        read_last;

    always @(posedge clk) begin
        if (core_reset) begin
            read_valid   <= 1'b0;
            read_word    <= 8'd0;
            read_low     <= 1'b0;
            read_high    <= 1'b0;
            read_history <= 1'b0;
            read_write   <= 1'b0;
            read_last    <= 1'b0;
        end else begin
            read_valid   <= copy_read;
            read_word    <= copy_word;
            read_low     <= copy_low;
            read_high    <= copy_high;
            read_history <= copy_history;
            read_write   <= copy_write;
            read_last    <= copy_last;
        end
    end

    // Copy write register
    reg [127:0] copy_data;

    always @(posedge clk) begin
        if (read_valid & read_low) begin
            copy_data[63:0] <= read_history ? his0_read_data : dec0_read_data;
        end
    end

    always @(posedge clk) begin
        if (read_valid & read_high) begin
            copy_data[127:64] <= read_history ? his1_read_data : dec1_read_data;
        end
    end

    reg       write_valid;
    reg [7:0] write_word;
    reg       write_last;

    always @(posedge clk) begin
        if (core_reset) begin
            write_valid <= 1'b0;
            write_word  <= 8'd0;
            write_last  <= 1'b0;
        end else begin
            write_valid <= read_valid & read_write;
            write_word  <= read_word;
            write_last  <= read_valid & read_write & read_last;
        end
    end

    // ========================================================================
    // Drain
    // ========================================================================

    reg       draining;
    reg [7:0] drain_word;
    reg       pending;
    reg       pending_last;
    reg [1:0] out_count;
    reg       skid_full;

    // A read is issued only when the output entries and the skid entry can
    // hold it even if the port stalls from now on, so the read decision
    // uses registers only.
    wire [7:0] drain_end  = fallback ? LAST_FB_WORD : LAST_HOST_WORD;
    wire [2:0] held       = {1'b0, out_count} + {2'd0, skid_full} + {2'd0, pending};
    wire       drain_read = draining & (held < 3'd3);
    wire       drain_done = drain_word == drain_end;

    always @(posedge clk) begin
        if (core_reset) begin
            draining   <= 1'b0;
            drain_word <= 8'd0;
        end else if (write_last) begin
            draining   <= 1'b1;
            drain_word <= 8'd0;
        end else if (drain_read) begin
            drain_word <= drain_word + 8'd1;
            if (drain_done) begin
                draining <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            pending      <= 1'b0;
            pending_last <= 1'b0;
        end else begin
            pending      <= drain_read;
            pending_last <= drain_read & drain_done;
        end
    end

    // Copy and drain never share a cycle, because the drain starts after
    // the last copy write.
    assign hb_ce    = write_valid | drain_read;
    assign hb_we    = write_valid;
    assign hb_addr  = write_valid ? write_word : drain_word;
    assign hb_wdata = copy_data;

    // ========================================================================
    // Skid entry and output entries
    // ========================================================================

    // Every enable of the skid and output entries comes from registers.
    // An inferred clock gate takes its clock ahead of the mean arrival that
    // the port budgets count from, so a ready input on such an enable would
    // lose that lead from its budget. The ready inputs reach only the
    // count, the valid registers, the read pointers and the data inputs of
    // the output registers, which have no enable.
    reg [127:0] skid_data;
    reg         skid_last;
    reg [127:0] out_data0;
    reg [127:0] out_data1;
    reg         out_last0;
    reg         out_last1;
    reg         out_write;
    reg         host_read;
    reg         fb_read;

    wire         available = skid_full | pending;
    wire         load      = available & (out_count != 2'd2);
    wire [127:0] load_data = skid_full ? skid_data : hb_rdata;
    wire         load_last = skid_full ? skid_last : pending_last;
    wire         keep      = pending & (skid_full | ~load);

    wire host_head_last = host_read ? out_last1 : out_last0;
    wire fb_head_last   = fb_read ? out_last1 : out_last0;
    wire host_transfer  = host_valid & host_ready;
    wire fb_transfer    = fb_valid & fb_ready;
    wire transfer       = host_transfer | fb_transfer;

    wire [1:0] count_next = out_count + {1'b0, load} - {1'b0, transfer};

    assign last_beat = (host_transfer & host_head_last) | (fb_transfer & fb_head_last);

    // Valid is a register of its own beside the count. The fallback flag
    // changes only at the first copy read, when every entry is empty.
    always @(posedge clk) begin
        if (core_reset) begin
            skid_full  <= 1'b0;
            out_count  <= 2'd0;
            host_valid <= 1'b0;
            fb_valid   <= 1'b0;
        end else begin
            skid_full  <= keep | (skid_full & ~load);
            out_count  <= count_next;
            host_valid <= ~fallback & (count_next != 2'd0);
            fb_valid   <= fallback & (count_next != 2'd0);
        end
    end

    // A beat from the buffer never meets a skid entry that stays full
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (!(pending && skid_full && !load));
        end
    end

    always @(posedge clk) begin
        if (keep) begin
            skid_data <= hb_rdata;
            skid_last <= pending_last;
        end
    end

    always @(posedge clk) begin
        if (load & ~out_write) begin
            out_data0 <= load_data;
            out_last0 <= load_last;
        end
    end

    always @(posedge clk) begin
        if (load & out_write) begin
            out_data1 <= load_data;
            out_last1 <= load_last;
        end
    end

    // Pointers restart with each drain, when the entries are empty
    always @(posedge clk) begin
        if (core_reset | write_last) begin
            out_write <= 1'b0;
        end else if (load) begin
            out_write <= ~out_write;
        end
    end

    always @(posedge clk) begin
        if (core_reset | write_last) begin
            host_read <= 1'b0;
        end else if (host_transfer) begin
            host_read <= ~host_read;
        end
    end

    always @(posedge clk) begin
        if (core_reset | write_last) begin
            fb_read <= 1'b0;
        end else if (fb_transfer) begin
            fb_read <= ~fb_read;
        end
    end

    // ========================================================================
    // Output registers
    // ========================================================================

    // Every data, last and status output is a register of its own that the
    // flow places by its pin. Each one loads, in every cycle, the value that
    // the entries and the read pointer will present next, so the ports show
    // exactly the beat of the head entry. A hold term would become a clock
    // gate, and its enable would carry the ready inputs, so the registers
    // reload instead and the handoff branch gate stops them when idle.
    //
    // The next value is formed twice from registers, once for a beat that
    // stays and once for a beat that leaves, and the port's ready picks one
    // at the register. This keeps the ready input one multiplexer from the
    // registers. Only the port whose codeword drains has valid set (the
    // other valid is 0), so the other port's ready does not change the
    // count as the port's own registers see it.
    wire restart = core_reset | write_last;

    wire [1:0] count_stay = out_count + {1'b0, load};
    wire [1:0] host_count_move = count_stay - {1'b0, host_valid};
    wire [1:0] fb_count_move   = count_stay - {1'b0, fb_valid};

    wire host_valid_stay = ~core_reset & ~fallback & (count_stay != 2'd0);
    wire host_valid_move = ~core_reset & ~fallback & (host_count_move != 2'd0);
    wire fb_valid_stay   = ~core_reset & fallback & (count_stay != 2'd0);
    wire fb_valid_move   = ~core_reset & fallback & (fb_count_move != 2'd0);

    wire host_read_stay = ~restart & host_read;
    wire host_read_move = ~restart & (host_read ^ host_valid);
    wire fb_read_stay   = ~restart & fb_read;
    wire fb_read_move   = ~restart & (fb_read ^ fb_valid);

    // The next head is the beat that loads this cycle when it goes to the
    // entry that the next pointer selects, written as such so that the
    // entries keep their own enables and gates
    wire host_load_stay = load & (out_write == host_read_stay);
    wire host_load_move = load & (out_write == host_read_move);
    wire fb_load_stay   = load & (out_write == fb_read_stay);
    wire fb_load_move   = load & (out_write == fb_read_move);

    wire [127:0] host_data_stay = host_load_stay ? load_data : host_read_stay ? out_data1 : out_data0;
    wire [127:0] host_data_move = host_load_move ? load_data : host_read_move ? out_data1 : out_data0;
    wire [127:0] fb_data_stay   = fb_load_stay ? load_data : fb_read_stay ? out_data1 : out_data0;
    wire [127:0] fb_data_move   = fb_load_move ? load_data : fb_read_move ? out_data1 : out_data0;

    wire host_last_stay = host_valid_stay & (host_load_stay ? load_last : host_read_stay ? out_last1 : out_last0);
    wire host_last_move = host_valid_move & (host_load_move ? load_last : host_read_move ? out_last1 : out_last0);
    wire fb_last_stay   = fb_valid_stay & (fb_load_stay ? load_last : fb_read_stay ? out_last1 : out_last0);
    wire fb_last_move   = fb_valid_move & (fb_load_move ? load_last : fb_read_move ? out_last1 : out_last0);

    // The status register changes only at a copy's first read, when no
    // entry is full and neither valid can be 1 in the next cycle
    wire [31:0] host_status_stay = host_valid_stay ? buffer_status : 32'd0;
    wire [31:0] host_status_move = host_valid_move ? buffer_status : 32'd0;
    wire [31:0] fb_status_stay   = fb_valid_stay ? buffer_status : 32'd0;
    wire [31:0] fb_status_move   = fb_valid_move ? buffer_status : 32'd0;

    // The kit's flops have an inverted output only, so each output register
    // holds the inverse of its port and the port takes that output with no
    // inverter between.
    reg [127:0] host_data_out_n;
    reg         host_last_out_n;
    reg [31:0]  host_status_out_n;
    reg [127:0] fb_data_out_n;
    reg         fb_last_out_n;
    reg [31:0]  fb_status_out_n;

    always @(posedge clk) begin
        host_data_out_n   <= ~(host_ready ? host_data_move : host_data_stay);
        host_last_out_n   <= ~(host_ready ? host_last_move : host_last_stay);
        host_status_out_n <= ~(host_ready ? host_status_move : host_status_stay);
        fb_data_out_n     <= ~(fb_ready ? fb_data_move : fb_data_stay);
        fb_last_out_n     <= ~(fb_ready ? fb_last_move : fb_last_stay);
        fb_status_out_n   <= ~(fb_ready ? fb_status_move : fb_status_stay);
    end

    assign host_data   = ~host_data_out_n;
    assign host_last   = ~host_last_out_n;
    assign host_status = ~host_status_out_n;

    assign fb_data   = ~fb_data_out_n;
    assign fb_last   = ~fb_last_out_n;
    assign fb_status = ~fb_status_out_n;

    // The output registers match the entries that they copy, and only the
    // port of the draining codeword has valid set
    always @(posedge clk) begin
        if (!core_reset) begin
            assert (fallback || !fb_valid);
            assert (!fallback || !host_valid);
            assert (!host_valid || host_last == host_head_last);
            assert (!fb_valid || fb_last == fb_head_last);
            assert (!host_valid || host_data == (host_read ? out_data1 : out_data0));
            assert (!fb_valid || fb_data == (fb_read ? out_data1 : out_data0));
            assert (host_status == (host_valid ? buffer_status : 32'd0));
            assert (fb_status == (fb_valid ? buffer_status : 32'd0));
        end
    end

endmodule
