// Top with the block as its timing model

module views_wrapper (
    input core_clk,
    input core_rst_n,
    input [63:0] s_axis_tdata,
    input s_axis_tvalid,
    input s_axis_tlast,
    output s_axis_tready,
    output [63:0] m_axis_tdata,
    output m_axis_tvalid,
    output m_axis_tlast,
    input m_axis_tready,
    output ref_clk_out,
    input [63:0] ref_tap_data,
    input ref_tap_valid,
    output [3:0] tap_sel,
    input orx_clk,
    input orx_rst_n,
    input [31:0] orx_data,
    input orx_valid,
    input scan_clk,
    input test_mode,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    vitreous_dpd u_block (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready),
        .ref_clk_out(ref_clk_out),
        .ref_tap_data(ref_tap_data),
        .ref_tap_valid(ref_tap_valid),
        .tap_sel(tap_sel),
        .orx_clk(orx_clk),
        .orx_rst_n(orx_rst_n),
        .orx_data(orx_data),
        .orx_valid(orx_valid),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
