# antenna test block (imgpipe reduced, spread out); -D stage=r0|fin picks the layout, -D build= another build folder
include = "signoff/imgpipe_reduced.limits.toml"
design = "designs/imgpipe_reduced.json"

[vars]
stage = "r0"
build = "build/imgpipe-antenna"
pix_period = "6.2"

[files]
synth = "$build/$stage/1_synth.v"
odb = "$build/$stage/6_final.odb"
gds = "$build/$stage/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/imgpipe_reduced_func.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }

[[mode]]
name = "pixout"
sdc = ["constraints/imgpipe_reduced_pixout.sdc"]
vars = { PIX_PERIOD_NS = "$pix_period" }
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
