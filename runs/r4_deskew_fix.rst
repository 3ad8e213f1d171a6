.. ----------------------------------------------------------------------------
.. r4_deskew_fix.rst    sign-off after the deskew change, and the load fix
.. ----------------------------------------------------------------------------

=========================================
R4 and R5: deskew change and load repair
=========================================

1 Runs
======

R4 is ``make signoff`` at commit 652194a, after the deskew change that
answers review cases R3-1 and R3-2: a lane that has not started its burst
DESKEW_DEPTH cycles after the first lane is missing, a drop realigns every
lane, and a dropped long burst uses one expected line. The new directed
tests in the skew and resets runs fail on the RTL before the change. R5 is
the same at commit a5ca244, with load repaired to a margin, and R6 at commit
a757680, with design repair run again after timing repair.

2 Failure in R4
===============

Every check but one passed in R4. The failing item is quoted below.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 670 s
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
         u_stim_buffer.u_control.port_data_q[8]$_DFF_P_/Q 309.4 fF (at most 300),
         u_exp_buffer.u_control.port_data_q[29]$_DFF_P_/Q 306.3 fF (at most 300)

Both pins are fill port registers in the south band, whose nets run to the
write stage in the far bank channel, about 1 mm away. The change in the
receive logic had moved the placement enough that two of these nets crossed
the limit once extracted, while the flow's estimate, which its load repair
uses, kept them under it. Load is now repaired with 10 % to spare
(CAP_MARGIN), which buffers such nets before they reach the limit.

R5 cleared both pins but failed on another, as quoted below.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 748 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer728/X 321.3 fF (at most 300)

The driver is a buffer that timing repair adds after the clock tree. No
design repair ran after that step, so its load went unchecked. The flow now
repairs load and slew once more after timing repair (R6).

3 Figures
=========

The figures of R4 are listed below, beside R3.

==============================  =========  =========  =========  =========
Figure                          R3         R4         R5         R6
==============================  =========  =========  =========  =========
verdict                         PASS       FAIL       FAIL       PASS
setup slack, worst (ns)         +0.554     +0.551     +0.455     +0.595
hold slack, worst (ns)          +0.082     +0.078     +0.033     +0.060
power, workload (mW)            65.1       64.4       64.7       64.6
wire length (m)                 2.12       2.19       2.20       2.21
placed instances without fill   24,629     25,139     25,547     25,610
utilization, whole              44.5 %     44.7 %     45.1 %     44.9 %
synthesized cells               18,498     18,634     18,634     18,634
==============================  =========  =========  =========  =========

R6 gave SIGNOFF PASS on all 29 applicable checks, and the project's own
checks passed on its layout, as on those of R4 and R5, with the read latency
still 4 cycles.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   SIGNOFF PASS csi2_pec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   0 of 9 steps failed
