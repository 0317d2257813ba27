Frozen design after the review cases
====================================

The RTL change of commit 77be9ce (responses count the nodes that they pass)
was taken through the flow and signed off whole again.

The first whole run, on the layout of 77be9ce, failed the electrical check
in both modes at SS:

.. code-block:: text

   fail slew/func/SS: 92 pins over; worst gen_stage[5].stage.compare_mask[59]$_SDFFE_PP0P_/SE
        0.4261 ns (at most 0.32), fanout5702/A 0.4261 ns (at most 0.32)

One buffer of the scan enable tree (``rebuffer181``, ``BUFx2``) drove 48
pins. Function mode holds ``scan_en`` at 0 by case analysis, so design repair
never timed that tree, and the earlier layouts passed only because their
buffering happened to be lighter. Commit 269d608 runs design repair again in
shift mode, where ``scan_en`` is a timed input, after the clock tree and
after global route. The run was stopped there, because the flow had already
been rerun under it into the same build folder, and its other results could
not be trusted.

The whole run of commit 0c96f14 (layout of 269d608) ended in **SIGNOFF PASS
trg**, 28 checks passed, in 69 minutes on 8 threads, and wrote
runs/signoff.csv. Every project script that follows it passed.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 3118 s
   PASS  clocks       16 of 16 items passed, 4123 s
   SIGNOFF PASS trg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2ff4606
     - 0c96f14
   * - setup slack func, SS / TT / FF
     - +138.4 / +237.1 / +289.0 ps
     - +169.9 / +258.6 / +301.9 ps
   * - setup slack shift, SS
     - +614.5 ps
     - +603.2 ps
   * - hold slack, SS / FF
     - +33.4 / +9.2 ps
     - +17.0 / +8.2 ps
   * - IR drop VDD / VSS
     - 1.00% / 0.64%
     - 0.99% / 0.59%
   * - power
     - 59.0 mW
     - 58.9 mW
   * - placed cells, cell area
     - 47,535, 7,345 um2
     - 47,084, 7,319 um2
   * - clock insertion at SS, port registers from the mean
     - 277 ps, 20.5 ps
     - 264 ps, 25.0 ps
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lines and branches covered
     - 99.6%, 99.0%
     - 99.6%, 99.1%

``record`` reads not applicable because the run wrote the file. Survivor 19
is the same tap-window reset bit as before.
