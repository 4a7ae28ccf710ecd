# ============================================================================
# registers.txt   Registers that ECO 1 adds
# ============================================================================

# The status queue's entries change only through the lane skew that is
# ORed in behind u_sequencer.event_info_q (eco/eco1/inserts.txt), so their
# cones stay as routed and they are not listed.
u_align.aligned_skew_q[*]        hunt timer taken at the aligning pop, the lane skew that the ALIGNED event reports
