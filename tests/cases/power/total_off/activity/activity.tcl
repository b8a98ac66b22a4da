set "::so::activity(u_core.u_store.u_bank0_lo.u_macro.clk)" {2e+09 0.5}
set "::so::activity(u_core.u_store.u_bank0_lo.u_macro.ce_in)" {3.8e+08 0.70}
set "::so::activity(u_core.u_store.u_bank0_hi.u_macro.clk)" {1.4e+09 0.35}
set "::so::activity(u_core.u_store.u_bank0_hi.u_macro.ce_in)" {3.8e+08 0.70}
