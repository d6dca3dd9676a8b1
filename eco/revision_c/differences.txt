# ----------------------------------------------------------------------------
# differences.txt  Points where revision C differs from revision B
# ----------------------------------------------------------------------------
# Registers are named as in the synthesized netlists, macro pins as
# instance:pin. The revision proof passes only when exactly these differ.

# ID read data, 32'h5743_0101 to 32'h5743_0200
u_regs.reg_rdata[0]$_DFF_P_
u_regs.reg_rdata[8]$_SDFF_PP0_
u_regs.reg_rdata[9]$_SDFF_PP0_

# Tint table clocks
u_tint.g_table[0].u_ram.u_macro:clk
u_tint.g_table[1].u_ram.u_macro:clk
u_tint.g_table[2].u_ram.u_macro:clk
u_tint.g_table[3].u_ram.u_macro:clk

# Plane read clocks
u_planes.g_plane[0].u_ram.u_macro:rclk
u_planes.g_plane[1].u_ram.u_macro:rclk
u_planes.g_plane[2].u_ram.u_macro:rclk
u_planes.g_plane[3].u_ram.u_macro:rclk
u_planes.g_plane[4].u_ram.u_macro:rclk
u_planes.g_plane[5].u_ram.u_macro:rclk
u_planes.g_plane[6].u_ram.u_macro:rclk
u_planes.g_plane[7].u_ram.u_macro:rclk

# Plane write clocks
u_planes.g_plane[0].u_ram.u_macro:wclk
u_planes.g_plane[1].u_ram.u_macro:wclk
u_planes.g_plane[2].u_ram.u_macro:wclk
u_planes.g_plane[3].u_ram.u_macro:wclk
u_planes.g_plane[4].u_ram.u_macro:wclk
u_planes.g_plane[5].u_ram.u_macro:wclk
u_planes.g_plane[6].u_ram.u_macro:wclk
u_planes.g_plane[7].u_ram.u_macro:wclk
