include = ["signoff/plankton_dir.limits.toml", "signoff/plankton_dir.common.toml"]
design = "$dir/design.json"

# 50,000 cells flat with eleven macros: every tool gets three times its default time
patience = 3

# The ECO revision's build, and the base's routed database that it starts from
# A trial on an unrouted base sets stage and start to the databases that it has.
[vars]
dir = "build/eco"
stage = "final"
base = "build/plankton_dir"
start = "route_eco"

[files]
synth = "$dir/synth.v"
odb = "$dir/$stage.odb"
gds = "$dir/final.gds"

# The ECO patches the routed base and leaves the rest of its layout in place
# Added cells are allowed by placement as they stand, and the patch removes none. The new flops
# join existing leaves, which clock_tree counts as a change of sinks, so they are listed under except.
[frozen]
start = "$base/$start.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_regs.cfg_replay_threshold*", "u_ahb.hs_wdata[8]*", "u_ahb.hs_wdata[9]*", "u_ahb.hs_wdata[10]*", "u_ahb.hs_wdata[11]*", "u_ahb.hs_wdata[12]*", "u_ahb.hs_wdata[13]*"]
reason = "the replay-threshold ECO adds twelve flops on existing clock leaves (specification, ECO revision)"

[[mode]]
name = "func"
sdc = ["constraints/plankton_dir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plankton_dir_shift.sdc"]

# AHB-Lite write data outside the writable fields
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only CTRL.SLICE_ID (bits 2:0) and CTRL.REPLAY_THRESHOLD (bits 13:8) store written data; a write to ERRORS or a counter clears it whatever the value (specification, ECO revision)"

