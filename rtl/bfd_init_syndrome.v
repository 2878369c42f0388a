// ===========================================================================
// bfd_init_syndrome.v  Loading syndrome of the hard reads
// ===========================================================================

module bfd_init_syndrome (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         beat_valid,
    input  wire         beat_first,
    input  wire [127:0] beat_data,
    input  wire [27:0]  shift,
    output reg  [511:0] syndrome,
    output reg          zero
);

    // ------------------------------------------------------------------------
    // Beat and shift registers
    // ------------------------------------------------------------------------

    // The beat and its shifts are registered once more before the rotation,
    // with the shifts copied for each quarter of the lanes, because a shift
    // bit fans out to 128 muxes across the lane stack. The copies are kept
    // apart in synthesis.
    localparam GROUPS = 4;

    reg [127:0]        data_q;
    reg [28*GROUPS-1:0] shift_q;
    reg                stage_valid;
    reg                stage_first;

    always @(posedge clk) begin
        if (beat_valid) begin
            data_q <= beat_data;
        end
    end

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_shift
            (* keep *)
            always @(posedge clk) begin
                if (beat_valid) begin
                    shift_q[28 * group + 27:28 * group] <= shift;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat contribution, ROT(d, s(r, j)) per block row
    // ------------------------------------------------------------------------

    // The seven mux levels are split over three cycles: levels 0 and 1 into
    // the first partial register, levels 2 to 4 into the second, and levels
    // 5 and 6 with the XOR into the syndrome. Each later cycle takes its
    // shift bits from registered copies, so that no shift bit crosses the
    // lane stack in the cycle that uses it.
    wire [511:0]         partial_low;
    wire [511:0]         partial_mid;
    wire [511:0]         contribution;
    reg  [511:0]         low_q;
    reg  [511:0]         mid_q;
    reg  [20*GROUPS-1:0] shift_mid;
    reg  [8*GROUPS-1:0]  shift_upper;

    genvar row;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            wire [7*GROUPS-1:0] amount_low;
            wire [7*GROUPS-1:0] amount_mid;
            wire [7*GROUPS-1:0] amount_high;

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                assign amount_low[7 * group + 6:7 * group]  = {5'd0, shift_q[28 * group + 7 * row + 1:28 * group + 7 * row]};
                assign amount_mid[7 * group + 6:7 * group]  = {2'd0, shift_mid[20 * group + 5 * row + 2:20 * group + 5 * row], 2'd0};
                assign amount_high[7 * group + 6:7 * group] = {shift_upper[8 * group + 2 * row + 1:8 * group + 2 * row], 5'd0};
            end

            bfd_rotator #(
                .GROUPS (GROUPS),
                .FIRST  (0),
                .LAST   (1)
            ) u_rotator_low (
                .data_in  (data_q),
                .amount   (amount_low),
                .data_out (partial_low[128 * row + 127:128 * row])
            );

            bfd_rotator #(
                .GROUPS (GROUPS),
                .FIRST  (2),
                .LAST   (4)
            ) u_rotator_mid (
                .data_in  (low_q[128 * row + 127:128 * row]),
                .amount   (amount_mid),
                .data_out (partial_mid[128 * row + 127:128 * row])
            );

            bfd_rotator #(
                .GROUPS (GROUPS),
                .FIRST  (5),
                .LAST   (6)
            ) u_rotator_high (
                .data_in  (mid_q[128 * row + 127:128 * row]),
                .amount   (amount_high),
                .data_out (contribution[128 * row + 127:128 * row])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Partial registers
    // ------------------------------------------------------------------------

    reg mid_valid;
    reg mid_first;
    reg add_valid;
    reg add_first;

    always @(posedge clk) begin
        if (stage_valid) begin
            low_q <= partial_low;
        end
    end

    always @(posedge clk) begin
        if (mid_valid) begin
            mid_q <= partial_mid;
        end
    end

    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_upper
            (* keep *)
            always @(posedge clk) begin
                if (stage_valid) begin
                    shift_mid[20 * group + 19:20 * group] <= {shift_q[28 * group + 27:28 * group + 23],
                                                              shift_q[28 * group + 20:28 * group + 16],
                                                              shift_q[28 * group + 13:28 * group + 9],
                                                              shift_q[28 * group + 6:28 * group + 2]};
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (mid_valid) begin
                    shift_upper[8 * group + 7:8 * group] <= {shift_mid[20 * group + 19:20 * group + 18],
                                                             shift_mid[20 * group + 14:20 * group + 13],
                                                             shift_mid[20 * group + 9:20 * group + 8],
                                                             shift_mid[20 * group + 4:20 * group + 3]};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
            mid_valid   <= 1'b0;
            mid_first   <= 1'b0;
            add_valid   <= 1'b0;
            add_first   <= 1'b0;
        end else begin
            stage_valid <= beat_valid;
            stage_first <= beat_first;
            mid_valid   <= stage_valid;
            mid_first   <= stage_first;
            add_valid   <= mid_valid;
            add_first   <= mid_first;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // Beat 0 loads, so a discarded fragment leaves nothing behind
    wire [511:0] keep = add_first ? {512{1'b0}} : syndrome;

    always @(posedge clk) begin
        if (core_reset) begin
            syndrome <= {512{1'b0}};
        end else if (add_valid) begin
            syndrome <= keep ^ contribution;
        end
    end

    // ------------------------------------------------------------------------
    // Zero flag
    // ------------------------------------------------------------------------

    // Registered a cycle after the last update, off the rotator path
    always @(posedge clk) begin
        if (core_reset) begin
            zero <= 1'b1;
        end else begin
            zero <= ~|syndrome;
        end
    end

endmodule
