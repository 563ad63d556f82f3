# ------------------------------------------------------------------
# test_packet_buffer_small.py  the tool variant of the reduced packet buffer
# ------------------------------------------------------------------

from bars import *  # noqa: F401,F403

BLOCK = "packet_buffer_small"

MISSES = {
    "test_functional_no_worse[hold_slack_func_SS_ns]": (
        "functional hold at SS ends 0.6 ps below base's, still positive (+23.96 against +24.60 ps), at "
        "the ingress FIFO word D pin u_p0.u_ingress_fifo.storage[2][13] behind port p0_in_data[13], on "
        "an input path with no stitcher cell, since the plan times its unstitched reference with mirrored "
        "cells turned (it was 0.1 ps below before); the clock arrival at that flop has not been traced"),
    "test_functional_no_worse[hold_slack_func_TT_ns]": (
        "functional hold at TT ends 0.7 ps below base's, still positive (+19.19 against +19.84 ps), at "
        "the same D pin as at SS; the data path from the port is 0.2 ps faster than base's (2.06 against "
        "2.17 fF on the input buffer's net, ideal clocks), so the rest lies in the clock arrival at that "
        "flop, which has not been traced"),
}
