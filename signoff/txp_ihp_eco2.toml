include = "signoff/txp_ihp.limits.toml"
design = "designs/txp_ihp_eco2.json"

# Release 2.1: the IHP reference of the patched RTL and testbench under build/eco2/src

[files]
synth = "build/eco2/ihp/txp_ihp.v"

# MODES
# The IHP build is a synthesized reference without scan, so it has the functional mode only.
[[mode]]
name = "func"
sdc = ["constraints/ihp/txp_ihp.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
