# ------------------------------------------------------------------
# propagated.sdc  every clock propagated through the built tree
# ------------------------------------------------------------------
set_propagated_clock [all_clocks]
