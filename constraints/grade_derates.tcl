# Derates of the 15-year automotive grade, one definition for both levels and every mode
#
# Variation: 5% early and late on cell and net delays, and 10% on cells of the typical-only
# SRAM view, whose slow and fast corners are not modelled.
# Aging: 4% on top of variation, multiplied into the late derate (1.05 x 1.04 = 1.092 on cells,
# 1.10 x 1.04 = 1.144 on the SRAM view). At the slow corner it slows cell and SRAM delays; at
# the fast corner it slows the late clock paths, cells and nets, so that every hold check's
# capture edge comes later.
#
# role: slow or fast, from sign-off; flow for a flow session with both corners loaded, which
# takes the derates of both roles, since OpenSTA has no derate by corner.
# sram: the library cells of the level's SRAM view.

proc apply_grade_derates {role sram} {
    set ocv 1.05
    set ocv_sram 1.10
    set aging 1.04
    set_timing_derate -early -cell_delay [expr {2.0 - $ocv}]
    set_timing_derate -early -net_delay [expr {2.0 - $ocv}]
    set_timing_derate -late -cell_delay $ocv
    set_timing_derate -late -net_delay $ocv
    set_timing_derate -early -cell_delay [expr {2.0 - $ocv_sram}] $sram
    set_timing_derate -late -cell_delay $ocv_sram $sram
    if {$role in {slow flow}} {
        set_timing_derate -late -cell_delay [expr {$ocv * $aging}]
        set_timing_derate -late -cell_delay [expr {$ocv_sram * $aging}] $sram
    }
    if {$role in {fast flow}} {
        set_timing_derate -late -clock -cell_delay [expr {$ocv * $aging}]
        set_timing_derate -late -clock -net_delay [expr {$ocv * $aging}]
    }
}
