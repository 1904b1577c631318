include = ["signoff/ctg.limits.toml", "signoff/ctg_block.toml"]

# The design at another accepted window size, for the function checks alone
# (make function-slots FUNCTION_SLOTS=N): tests/slots/size_design.py writes a copy
# of the design file, and of the top with its SLOTS default set to the size,
# into build/slots_function/N. The bench, the cases and every other file are
# the project's own. Run with -D slots=N.
design = "build/slots_function/$slots/design.json"

[vars]
slots = "8"

# The long-strip bench on the committed cases that hold the most records
# for the window: one strip of 64 rows of 110 scattered candidates, and 16
# rows of 120. It fails on any stall and on any missing, extra or wrong
# record.
[[extra_bench]]
top = "strip_tb"
files = ["tb/ctg_tb_pkg.sv", "tb/ctg_tb_ahb_master.sv", "tests/slots/strip_tb.sv"]
plusargs = ["+case_dir=tests/cases/tall", "+case_dir=tests/cases/crowded"]
