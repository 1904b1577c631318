# 110 MHZ STEPPING
ECO_PERIOD = 9.091
ECO_SDC = constraints/ctg_func_110.sdc
ECO_ROUNDS = 1

# The end that missed at round 0, reported in full in every round's timing
ECO_AIMED = u_cand_fifo.g_bank[0].g_row[26].g_group[1].u_row_gate.u_cell/GATE
