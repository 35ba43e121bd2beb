Placed timing and the long RTL paths
====================================

Setup was judged at placement in func at the slow corner, with 5% derates,
260 ps uncertainty and placement parasitics, first as placed (repair_design
only) and then after a trial ``repair_design; repair_timing -setup`` in a
separate OpenROAD session, since the flow repairs timing only after the clock
tree. The target for this stage is -0.43 ns (5% of the period).

As placed, high-fanout selects and strobes (the FFT lane select, the front
end's load strobe, the BIST request registers) are driven through chains of
the smallest buffer, so the slack was about -7 ns in every build; the trial
repair removes those chains. The paths that stayed were logic depth:

.. list-table::
   :header-rows: 1

   * - Path
     - Before (ns, after trial repair)
     - Cause
     - Fix
   * - FFT lane select to butterfly product registers
     - -1.41
     - four levels of operand mux in front of the 12 x 12 multiply
     - one-hot lane selects registered a cycle early
   * - front end issue slot to fetch and tap counters
     - -0.07 (-3.23 as placed)
     - 40 levels through the pop decision
     - pop precomputed per hydrophone from its registered position
   * - front end tap queue to Farrow coefficients
     - -0.84
     - queue muxes fed the coefficient adders directly
     - input register stage (one more cycle per run, 1,044 cycles)
   * - decoder zero-bit decode to a posteriori pair
     - -0.56
     - separate negation before the branch sum
     - ``metric - distance`` in one sum, late select
   * - combiner rotation rounding
     - -0.73
     - increment after the sum
     - rounding half as a third term of the sum
   * - rate accumulator
     - -0.67
     - separate negation of a Booth digit
     - complement plus carry in the one sum

Synthesis with ``-booth -arith_tree`` (``SYNTH_ARGS``) took the trial repair
of the same RTL from -1.42 to -0.57 ns (TNS -50.7 to -4.9 ns) for slightly
less area, so the flow now uses it.

.. list-table::
   :header-rows: 1

   * - Build
     - RTL
     - Synthesis
     - As placed (WNS / TNS, ns)
     - After trial repair (WNS / TNS, ns)
   * - base
     - 7fa8550 era, before the fixes
     - default
     - -7.84 / -1,130
     - -1.41 / -141.7
   * - v1
     - lane selects and Farrow register
     - default
     - -6.68 / -1,009
     - -1.10 / -8.0
   * - v2_booth
     - v1 and the adder fixes
     - booth
     - -8.80 / -1,104
     - -0.57 / -4.9
   * - v3
     - v2 and the pop precompute
     - booth
     - -7.37 / -1,042
     - -0.61 / -5.5 (12 endpoints)

Run-to-run placement noise was 0.3 to 0.5 ns. The best figure, -0.61 ns, is
0.18 ns short of the target. All twelve remaining endpoints are the FFT
butterfly's multiply; the next step is an operand register in front of the
multipliers (the hydrophone transforms then take 4,194 cycles and a single
transform 1,074, both within budget), and one-hot per-wrapper select
registers in place of the shared step decode, which costs 4 ns of logic and
5 to 8 ns of wire across the die before repair. After scan stitching the
scan inputs' paths to the chain heads show -48.6 ns in func because case
analysis on ``scan_en`` does not disable the scan-data arcs in the flow's
timer; these were left out of the figures above and are open.

Commands: ``make place BUILD=build/h_timing/<build> NUM_CORES=4``, then an
OpenROAD session reading the slow Liberty files, ``constraints/func.sdc``,
the platform's RC settings, ``estimate_parasitics -placement``, and the trial
repair. The bench passed on the final RTL (12 runs, latency 46,221 cycles).

Placement of run ``b6``
-----------------------

With the FFT operand register and the registered port selects (RTL
e842952), timing-driven global placement and the flow's own repair at
placement (no trial repair), the placed database ``3_place.odb`` of run
``b6`` was read in an OpenROAD session of its own: slow Liberty files,
``constraints/func.sdc`` with ideal clocks, the platform's RC settings and
``estimate_parasitics -placement``.

.. code-block:: text

   worst slack max -0.20
   tns max -0.58
   u_core.u_demap.level[0][50]$_DFFE_PP_/D      -0.20
   u_core.u_mmse.u_front.rotated[23]$_DFFE_PP_/D -0.11

The worst slack is within the stage target of -0.43 ns. The FFT multiply
no longer appears among the failing endpoints; the six left are the
demapper's level register and the combiner's rotation.
