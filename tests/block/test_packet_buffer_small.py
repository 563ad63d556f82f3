# ------------------------------------------------------------------
# test_packet_buffer_small.py  the tool variant of the reduced packet buffer
# ------------------------------------------------------------------

from bars import *  # noqa: F401,F403

BLOCK = "packet_buffer_small"

MISSES = {}
