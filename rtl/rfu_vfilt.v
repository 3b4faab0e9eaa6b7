//==============================================================================
// rfu_vfilt.v : vertical 8-tap luma filter
//==============================================================================
`default_nettype none

module rfu_vfilt #(
    parameter FILTER_LANES = 4
) (
    input  wire                       clk,
    input  wire                       rst_n,
    input  wire                       scan_en,

    // tap window from the row buffer
    input  wire                       tap_valid,
    output wire                       tap_ready,
    input  wire [1023:0]              tap_rows,
    input  wire [1:0]                 tap_group,
    input  wire [2:0]                 tap_row,
    input  wire [3:0]                 tap_frac,
    input  wire [1:0]                 tap_set,
    input  wire                       tap_hpel,
    input  wire                       tap_tag,

    // filtered column group
    output reg                        res_valid,
    input  wire                       res_ready,
    output reg  [16*FILTER_LANES-1:0] res_data,
    output reg  [1:0]                 res_group,
    output reg  [2:0]                 res_row,
    output reg                        res_tag
);

    localparam        GROUPS     = (8 + FILTER_LANES - 1) / FILTER_LANES;
    localparam [31:0] LAST_GROUP = GROUPS - 1;

    // The whole pipeline holds while a result waits for the output stage.
    wire advance = ~res_valid | res_ready;

    assign tap_ready = advance;

    //--------------------------------------------------------------------------
    // Coefficients
    //--------------------------------------------------------------------------
    // The row buffer shows the next row's phase while a row is presented, so
    // the table inputs are registered at every edge after which a new row can
    // start. The table itself stays in front of the products, where synthesis
    // sees the few values that each tap can take.
    reg  [1:0]  phase_set;
    reg         phase_hpel;
    reg  [3:0]  phase;
    wire [63:0] taps;

    wire row_done = ~tap_valid | (advance & (tap_group == LAST_GROUP[1:0]));
    wire phase_clk;

    rfu_clk_gate u_phase_gate (
        .clk       (clk),
        .enable    (row_done | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (phase_clk)
    );

    always @(posedge phase_clk) begin
        phase_set  <= tap_set;
        phase_hpel <= tap_hpel;
        phase      <= tap_frac;
    end

    rfu_coef u_coef (
        .set   (phase_set),
        .hpel  (phase_hpel),
        .phase (phase),
        .taps  (taps)
    );

    //--------------------------------------------------------------------------
    // Products
    //--------------------------------------------------------------------------
    // Only bits 21 to 6 of the sum reach the output, so products and sums
    // are kept modulo 2^22.
    reg          product_valid;
    reg  [1:0]   product_group;
    reg  [2:0]   product_row;
    reg          product_tag;
    reg  [21:0]  product [0:8*FILTER_LANES-1];

    wire product_clk;

    rfu_clk_gate u_product_gate (
        .clk       (clk),
        .enable    ((advance & tap_valid) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    genvar k;
    genvar l;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_tap
            for (l = 0; l < FILTER_LANES; l = l + 1) begin : g_lane
                wire [16*GROUPS-1:0] choice;
                reg  [15:0]          sample;
                integer              group;
                genvar               g;

                // lanes past column 7 in the last group are don't care
                for (g = 0; g < GROUPS; g = g + 1) begin : g_choice
                    localparam COLUMN = (g * FILTER_LANES + l > 7) ? 7 : g * FILTER_LANES + l;

                    assign choice[16*g +: 16] = tap_rows[128*k + 16*COLUMN +: 16];
                end

                always @* begin
                    sample = choice[15:0];
                    for (group = 1; group < GROUPS; group = group + 1)
                        if (tap_group == group[1:0])
                            sample = choice[16*group +: 16];
                end

                always @(posedge product_clk) begin
                    product[8*l+k] <= $signed(sample) * $signed(taps[8*k +: 8]);
                end
            end
        end
    endgenerate

    always @(posedge product_clk) begin
        product_group <= tap_group;
        product_row   <= tap_row;
        product_tag   <= tap_tag;
    end

    always @(posedge clk) begin
        if (!rst_n)
            product_valid <= 1'b0;
        else if (advance)
            product_valid <= tap_valid;
    end

    //--------------------------------------------------------------------------
    // Sums
    //--------------------------------------------------------------------------
    wire result_clk;

    rfu_clk_gate u_result_gate (
        .clk       (clk),
        .enable    ((advance & product_valid) | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    generate
        for (l = 0; l < FILTER_LANES; l = l + 1) begin : g_sum
            wire [15:0] sample;
            wire [5:0]  fraction_unused;

            // the offset of -8192 is added before the shift as -8192 * 64
            assign {sample, fraction_unused} = product[8*l]   + product[8*l+1] +
                                               product[8*l+2] + product[8*l+3] +
                                               product[8*l+4] + product[8*l+5] +
                                               product[8*l+6] + product[8*l+7] +
                                               22'h380000;

            always @(posedge result_clk) begin
                res_data[16*l +: 16] <= sample;
            end
        end
    endgenerate

    always @(posedge result_clk) begin
        res_group <= product_group;
        res_row   <= product_row;
        res_tag   <= product_tag;
    end

    always @(posedge clk) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else if (advance)
            res_valid <= product_valid;
    end

endmodule

`default_nettype wire
