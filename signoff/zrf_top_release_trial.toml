include = "signoff/zrf_top.limits.toml"
design = "design.json"

# make release-trial passes its build folder
[vars]
build = "build"

# A change of the minor release in metal alone, on a scratch copy of the finished top
# (make release-trial), judged against that top.
[files]
def = "$build/release_trial/zrf_top/08_finish.def"
gds = "$build/release_trial/zrf_top/08_finish.gds"

[frozen]
start = "$build/zrf_top/08_finish.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/zrf_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/zrf_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "zrf_quad"
lef = "$build/zrf_quad/zrf_quad.lef"
gds = "$build/zrf_quad/08_finish.gds"
lib = { slow = "$build/zrf_quad/zrf_quad_slow.lib", typical = "$build/zrf_quad/zrf_quad_typical.lib", fast = "$build/zrf_quad/zrf_quad_fast.lib" }
