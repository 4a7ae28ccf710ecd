# ============================================================================
# top_tools.mk   Tool command lines of the top level
# ============================================================================

# ---------------------------------------------------------------------------
# Top synthesis
# ---------------------------------------------------------------------------
# The partitions and SRAMs enter as Liberty cells, read after the kit's.
# $(call synthesize_top,TOP,FOLDER,SDC_FILES,RTL_FILES,MACRO_LIBERTY)
synthesize_top = $(SYNTH) tools/synth_top.tcl top $(1) out $(2) sdc "$(3)" rtl "$(4)" macros "$(5)" \
	> $(2)/synth.log 2>&1
