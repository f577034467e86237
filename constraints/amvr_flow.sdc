# ============================================================================
# amvr_flow.sdc -- functional constraints for repair in the flow
# ============================================================================

source [file join [file dirname [info script]] amvr_func.sdc]

# The flow repairs with scan_en free, so the shift paths from QN to SI get
# their hold repair together with the functional paths.
unset_case_analysis [get_ports scan_en]
