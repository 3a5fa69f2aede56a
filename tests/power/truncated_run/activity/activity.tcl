set "::so::activity(clk)" {1.70068e+09 0.5}
set "::so::activity(g_walker\[0\].u_walker.u_stack.u_ram.ce_in)" {6.92553e+07 0.0407221}
set "::so::activity(g_walker\[0\].u_walker.u_stack.u_ram.clk)" {1.3147e+09 0.386521}
set "::so::activity(g_walker\[0\].u_walker.u_stack.u_ram.we_in)" {4.03989e+07 0.0237546}
