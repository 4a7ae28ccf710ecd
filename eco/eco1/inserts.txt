# ============================================================================
# inserts.txt   Gates that ECO 1 inserts behind layout registers
# ============================================================================

# Implements the patched top_sequencer's
#   assign event_aligned = event_valid_q && event_kind_q == KIND_ALIGNED;
#   assign event_skew    = event_aligned ? aligned_skew : 6'd0;
#   assign event_info    = {event_info_q[15:14], event_info_q[13:8] | event_skew, event_info_q[7:0]};
# with KIND_ALIGNED = 4'd10.
#
# The registers drive QN alone, and the synthesized logic takes the
# register's value from QN in inverted form, so no net of the layout
# carries event_info_q itself. Each OR is therefore built low-true:
#   ~event_info[b] = ~event_info_q[b] & (~event_aligned | ~aligned_skew_q[b-8])
# which is one OA21 on the register's QN net. Its output takes every load
# of that net but the scan path, so the chains are unchanged.
#
#   gate   NAME MASTER PIN=SOURCE ...   SOURCE: REGISTER:PIN or a net named here
#   behind REGISTER:PIN NET             NET takes the pin net's functional loads

# ---------------------------------------------------------------------------
# Event decode
# ---------------------------------------------------------------------------
# valid & kind[3] & kind[1], then ~(that & ~kind[2] & ~kind[0])
gate aligned_high  NOR3x1_ASAP7_75t_R   Y=aligned_high A=u_sequencer.event_valid_q:QN B=u_sequencer.event_kind_q[3]:QN C=u_sequencer.event_kind_q[1]:QN
gate aligned_low   NAND3x1_ASAP7_75t_R  Y=aligned_n    A=aligned_high B=u_sequencer.event_kind_q[2]:QN C=u_sequencer.event_kind_q[0]:QN

# ---------------------------------------------------------------------------
# Skew into info bits 13:8
# ---------------------------------------------------------------------------
gate info_8_or     OA21x2_ASAP7_75t_R   Y=info_8_n     A1=aligned_n A2=u_align.aligned_skew_q[0]:QN B=u_sequencer.event_info_q[8]:QN
gate info_9_or     OA21x2_ASAP7_75t_R   Y=info_9_n     A1=aligned_n A2=u_align.aligned_skew_q[1]:QN B=u_sequencer.event_info_q[9]:QN
gate info_10_or    OA21x2_ASAP7_75t_R   Y=info_10_n    A1=aligned_n A2=u_align.aligned_skew_q[2]:QN B=u_sequencer.event_info_q[10]:QN
gate info_11_or    OA21x2_ASAP7_75t_R   Y=info_11_n    A1=aligned_n A2=u_align.aligned_skew_q[3]:QN B=u_sequencer.event_info_q[11]:QN
gate info_12_or    OA21x2_ASAP7_75t_R   Y=info_12_n    A1=aligned_n A2=u_align.aligned_skew_q[4]:QN B=u_sequencer.event_info_q[12]:QN
gate info_13_or    OA21x2_ASAP7_75t_R   Y=info_13_n    A1=aligned_n A2=u_align.aligned_skew_q[5]:QN B=u_sequencer.event_info_q[13]:QN

behind u_sequencer.event_info_q[8]:QN   info_8_n
behind u_sequencer.event_info_q[9]:QN   info_9_n
behind u_sequencer.event_info_q[10]:QN  info_10_n
behind u_sequencer.event_info_q[11]:QN  info_11_n
behind u_sequencer.event_info_q[12]:QN  info_12_n
behind u_sequencer.event_info_q[13]:QN  info_13_n
