# Release 2.1 gate-level edit list, applied by flow/eco2.tcl to release 2.0's final database.
# A "cell" line takes a spare from its island and gives it a functional name. A "connect" line moves a pin off its
# present net (a spare's tie net or a functional net) onto the named net, which is made if it does not exist.
# Names are the database's, brackets escaped as there. Every other pin of a used spare stays on its tie net.

# SPARE CELLS
#    spare              name                             island and role
cell spare_34_flop_0    u_regs.add_disable_reg           ;# CONTROL bit 1, beside bypass_disable
cell spare_34_mux2      eco2_add_disable_next            ;# write enable of bit 1
cell spare_34_and2      eco2_control_read_term           ;# read-back of bit 1
cell spare_34_or2       eco2_control_read_merge
cell spare_34_buffer    eco2_add_disable_drive_0         ;# drive to the egress arbiter
cell spare_12_buffer    eco2_add_disable_drive_1
cell spare_14_buffer    eco2_add_disable_drive_2
cell spare_16_or2       eco2_add_allowed_gate            ;# no add start while bit 1 is set
cell spare_16_mux2      eco2_add_eligible_gate           ;# add_active and the bypass rule
cell spare_25_or2       eco2_id_read_merge               ;# ID bit 0

# CONTROL BIT 1
# The register loads with the enable of bypass_disable, whose complement is _26777_, from req_wdata[1] (net16921
# is its buffered copy beside the registers). It is reset with bypass_disable and clocked by the same leaf.
connect u_regs.add_disable_reg/CLK       clock_cluster_121_clk
connect u_regs.add_disable_reg/RESET_B   net8482
connect u_regs.add_disable_reg/D         add_disable_next
connect u_regs.add_disable_reg/Q         add_disable
connect eco2_add_disable_next/A0         net16921
connect eco2_add_disable_next/A1         add_disable
connect eco2_add_disable_next/S          _26777_
connect eco2_add_disable_next/X          add_disable_next

# SCAN
# Chain 6 runs bypass_disable, then grp_wr_en, both on clock_cluster_121_clk. The new flop goes between them.
connect u_regs.add_disable_reg/SCE       net12475
connect u_regs.add_disable_reg/SCD       bypass_disable
connect u_regs.grp_wr_en_reg/SCD         add_disable

# READ-BACK
# CONTROL reads add_disable in bit 1 through B1 of the bit's a21oi, and ID reads 1 in bit 0 through C1 of the
# bit's a2111oi. Both inputs are ORed, so a read of any other register is unchanged.
connect eco2_control_read_term/A         u_regs.read_source\[11\]
connect eco2_control_read_term/B         add_disable
connect eco2_control_read_term/X         control_read_bit1
connect eco2_control_read_merge/A        net7707
connect eco2_control_read_merge/B        control_read_bit1
connect eco2_control_read_merge/X        read_data_bit1_term
connect _56495_/B1                       read_data_bit1_term
connect eco2_id_read_merge/A             net7959
connect eco2_id_read_merge/B             u_regs.read_source\[0\]
connect eco2_id_read_merge/X             read_data_bit0_term
connect _57086_/C1                       read_data_bit0_term

# EGRESS ARBITER
# About 1.5 mm separate the registers from the arbiter, around the south side of the middle macro, so the bit is
# driven through the buffers of islands 34, 12 and 14. add_allowed is the nor3 _39311_ of byp_valid, byp_hold and
# the inverted add_active (_09275_): ORing add_disable into that input stops every add start. The OR of the three
# eligible bits (_09396_) feeds only add_active's next state, and the mux, whose A1 stays tied low, clears it.
connect eco2_add_disable_drive_0/A       add_disable
connect eco2_add_disable_drive_0/X       add_disable_drive_0
connect eco2_add_disable_drive_1/A       add_disable_drive_0
connect eco2_add_disable_drive_1/X       add_disable_drive_1
connect eco2_add_disable_drive_2/A       add_disable_drive_1
connect eco2_add_disable_drive_2/X       add_disable_drive_2
connect eco2_add_allowed_gate/A          _09275_
connect eco2_add_allowed_gate/B          add_disable_drive_2
connect eco2_add_allowed_gate/X          add_not_allowed
connect _39311_/C                        add_not_allowed
connect eco2_add_eligible_gate/A0        _09396_
connect eco2_add_eligible_gate/S         add_disable_drive_2
connect eco2_add_eligible_gate/X         add_eligible_enabled
connect _39459_/A                        add_eligible_enabled
