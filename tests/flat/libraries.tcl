# ============================================================================
# libraries.tcl  Cell and macro Liberty of one corner
# ============================================================================

# The releases that the platform's flow reads
proc read_corner_libraries {corner} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $directory/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $directory/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $directory/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $directory/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $directory/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }

    # The SRAM has a typical view only, which serves every corner.
    lappend files $directory/fakeram7_64x256.lib
    foreach file $files {
        read_liberty $file
    }
}
