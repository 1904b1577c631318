# 104 MHZ STEPPING
ECO_PERIOD = 9.615
ECO_SDC = constraints/ctg_func_104.sdc
ECO_ROUNDS = 1
ECO_AIMED =
