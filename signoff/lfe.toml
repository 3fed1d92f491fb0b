include = "signoff/lfe.limits.toml"
design = "design.json"

[files]
synth = "build/lfe/synth/lfe.v"
def = "build/lfe/final/lfe.def"
gds = "build/lfe/final/lfe.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/lfe_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/lfe_scan_shift.sdc"]
