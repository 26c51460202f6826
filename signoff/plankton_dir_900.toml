include = ["signoff/plankton_dir_900.limits.toml", "signoff/plankton_dir.common.toml"]
design = "$dir/design.json"

# 50,000 cells flat with eleven macros: every tool gets three times its default time
patience = 3

# The 900 MHz grade's build, whose design description gives the grade's clock
[vars]
stage = "final"
dir = "build/plankton_dir_900"

[files]
synth = "$dir/synth.v"
odb = "$dir/$stage.odb"
gds = "$dir/final.gds"

# The constraint files take the grade's core period from CLOCK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/plankton_dir_func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/plankton_dir_shift.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

# AHB-Lite write data above the widest writable field
[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only CTRL.SLICE_ID (bits 2:0) stores written data; a write to ERRORS or a counter clears it whatever the value (interface, Registers)"
