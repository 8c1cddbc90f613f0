# ============================================================================
# sram_branch.tcl : hook of the top's SRAM clock branch (tool's own command)
# ============================================================================
# Estimates foretell extraction from the platform's extraction rules while
# the tree stage sets the SRAM branch's delay, so that the branch's long net
# is priced as it will be extracted. The tree stage returns to the platform's
# wire values afterwards.
set_extraction_rules_file $::platform/rcx_patterns.rules
puts "sram branch hook: estimates from [file tail $::platform/rcx_patterns.rules]"
