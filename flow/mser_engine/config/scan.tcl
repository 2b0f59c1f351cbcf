set SCAN_CELLS {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set SCAN_EXCLUDE {}
set SCAN_CHAIN_CLOCKS {clk 3}
set SCAN_IN_PORT scan_in
set SCAN_FIRST_CHAIN 0
set SCAN_OUT_PORT scan_out
set SCAN_ENABLE_PORT scan_en
set SCAN_OUT_BUFFER sg13g2_buf_1
set SCAN_ENABLE_BUFFER sg13g2_buf_4
set SCAN_ENABLE_FANOUT 8
