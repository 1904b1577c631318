include = "signoff/ctg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ctg/synth/ctg.v"
def = "build/ctg/6_final.def"
gds = "build/ctg/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL ties scan_out low"

# PORTS
# The scan ports carry nothing in mission mode, where scan_en is 0; they keep the tester's shift budget there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
