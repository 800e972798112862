# Scan chains per clock domain, in port order from scan_in[0]. A domain needs at least ceil(flops / 350)
# chains, and the sum must equal the width of scan_in and scan_out in the RTL.
set scan_chains {
    det_clk 19
    fab_clk 2
    pclk    1
}
set scan_chain_limit 350
