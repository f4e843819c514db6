set "::so::activity(clk)" {2.5e+09 0.5}
set "::so::activity(enable)" {2e+07 0.1}
set "::so::activity(u_config.u_gate.u_icg.GCLK)" {2.5e+08 0.05}
set "::so::activity(u_config.u_gate.u_icg.ENA)" {2e+07 0.1}
set "::so::activity(u_config.value\[0\]\$_DFFE_PP_.CLK)" {2.5e+08 0.05}
set "::so::activity(u_config.value\[0\]\$_DFFE_PP_.QN)" {1e+07 0.5}
set "::so::activity(u_config.value\[0\]\$_DFFE_PP_.D)" {5e+07 0.5}
set "::so::activity(u_drain.flag\$_DFF_P_.CLK)" {2.5e+09 0.5}
set "::so::activity(u_drain.flag\$_DFF_P_.QN)" {1e+07
set "::so::activity(u_drain.flag\$_DFF_P_.D)" {1e+07 0.5}
set "::so::activity(u_drain.idle\$_DFF_P_.CLK)" {2.5e+09 0.5}
set "::so::activity(u_drain.idle\$_DFF_P_.QN)" {0 1}
set "::so::activity(u_drain.idle\$_DFF_P_.D)" {0 0}
