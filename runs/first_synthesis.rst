First synthesis of the complete RTL
===================================

The whole RTL was mapped at the SS corner in RVT and LVT, with
``N_INTERP = 4``, registers kept by name and the clock gates as instantiated.

Result: 58,830 cells, of which 12,770 flops and 89 clock gates, and
8,456.5 um2 of cells beside 4,586.5 um2 of macros. ``clk_core`` missed by
11 ps on the synthesizer's estimate, but ``clk_ring`` missed by 7,255 ps on
a path from ``rst_ring_n`` to ``ring_out_valid``.

Cause. The test-mode bypass in ``pme_reset_sync`` was written as
``rst = test_mode ? !rst_n : rst_q``. Synthesis folded the multiplexer into
one complex gate with the logic behind it, so the case analysis that holds
``test_mode`` at 0 in ``func`` no longer cut the pin from the registers. The
same fold made the sign-off crossing check see the raw reset pin reach 2,238
clock-gate enables.

Fix. The bypass is now a net of its own, ``bypass = test_mode && !rst_n``,
and synthesis keeps it. With that change the same RTL met 941 ps with 0 ps
to spare on the estimate (58,883 cells) and the path from the reset pin was
gone.

=========================== ============ ============
figure                      before       after
=========================== ============ ============
clk_ring worst slack        -7,255 ps    met
clk_core worst slack        -11 ps       0 ps
cells                       58,830       58,883
=========================== ============ ============

The log lines are kept in ``tools/logs/first_synthesis.log``.
