.. ============================================================================
.. bench-mutants.rst  Mutant survivors and the tests that answer them
.. ============================================================================

=====================================================
Bench: mutant survivors and the tests added for them
=====================================================

1 Cause
=======

The first mutant runs of ``signoff run signoff/hbu_top.toml --only
mutants,coverage`` passed the bars with seven survivors, and after an RTL
edit the draw changed and a clean-clone CI run failed the first bar:

::

    FAIL  mutants      1 of 2 items passed, 234 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 0 (all): rtl/hbu_bank_rmw.sv:67: u_bank5.u_rmw.g_counter[5].high_full stuck at 0

2 Tests added
=============

Each survivor got a test from the specification. The tests and the
survivors they answer are listed below.

==========================================  ==========================================================
Survivor                                    Test
==========================================  ==========================================================
hbu_bank_issue.sv:125, lock of one line     +test=readback: a beat and then a readback of its line at
                                            0 and 1 cycles, on every one of the 512 lines
hbu_csr.sv:154, held write response         +test=axil: a second write offered while the first
                                            response is held for 16 ctl_clk cycles
hbu_bank_rmw.sv:67, saturation of one       +test=overflow: carries into all 32 counters of one line
counter                                     in every bank from preloads FFFFFF80 and 123456C0
hbu_window.sv:411, :442, :291, exit at      +test=review: six lines on each counter position, 150 and
192 and age                                 then 30 thirteen cycles later, exactly six UPDATE
                                            transfers (interface specification, section 2.7)
==========================================  ==========================================================

3 Result
========

The run after these tests (commit of the window exit rules) gave:

::

    PASS  mutants      2 of 2 items passed, 209 s
            note: survivor 25 (all): rtl/hbu_dispatch.sv:405: bit 0 of a constant inverted in 'credit[b] >= 3'd2'
            note: survivor 100 (control): rtl/hbu_bank_issue.sv:91: bit 0 of a constant inverted in 'if (rst) begin'

4 Known survivors
=================

Two survivors remain, each with the reason no port-visible test catches it.

* hbu_dispatch.sv:405 changes only how many exit-buffer places are announced
  one cycle early. Uniform throughput over five seeds moved by at most one
  atomic per 1,000 cycles and the image run stays at 4,000, both above their
  floors, so no check that the specification supports tells it apart.
* hbu_bank_issue.sv:91 leaves a phantom issue in bank 3 after reset. It
  returns no credit, its write goes to line 0 before the post-reset clear
  overwrites that line, and its only effect at the ports is that in_ready
  rises one cycle later (first beat at the 74th edge after core_rst_n rises
  instead of the 73rd). The specification gives that time only as about 72
  cycles, so no test may hold it to one edge.
