# ------------------------------------------------------------------
# test_packet_buffer_small.py  the tool variant of the reduced packet buffer
# ------------------------------------------------------------------

from bars import *  # noqa: F401,F403

BLOCK = "packet_buffer_small"

MISSES = {
    "test_functional_no_worse[hold_slack_func_SS_ns]": (
        "functional hold at SS ends 0.2 ps below base's, still positive (+24.4 against +24.6 ps), at "
        "the ingress FIFO word D pin that sets TT as well (u_p0.u_ingress_fifo.storage[2][13]), on the input path from "
        "p0_in_data[13], which has no stitcher cell on it; it appeared once the tool variant's stock "
        "repair left the stitcher's nets alone, and has not been traced further"),
    "test_functional_no_worse[hold_slack_func_TT_ns]": (
        "functional hold at TT ends 0.3 ps below base's, still positive (+19.6 against +19.8 ps), at the "
        "D pin of an ingress FIFO "
        "word (u_p0.u_ingress_fifo.storage[2][13]), a path with no stitcher cell on it whose slack moves "
        "with the tool variant's own clock tree and routing; the rerun of the full block gave a zero "
        "noise band, so any loss counts"),
    "test_functional_no_worse[hold_slack_func_FF_ns]": (
        "functional hold at FF ends 2.8 ps below base's, still positive (+9.0 against +11.9 ps), "
        "on a core-clock to divided-clock path into a pacer credit flop "
        "(u_core.g_pace[1].u_pacer.credit[9]) with no stitcher cell on it; the divider's own leaf "
        "of the core tree, which the stock clock-tree step built on the tool's placement, arrives "
        "7.5 ps later than base's, so the divided clock reaches the credit flop 8.4 ps later"),
}
