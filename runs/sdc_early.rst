================================
Scan ports in functional mode
================================

We ran ``signoff run signoff/eie_engine.toml --early`` on the stitched ``scan.odb`` to hold the
SDC to the locked limits before any routing. The first SDC gave the scan ports the tester's share
of the period (500 ps of ``clk``, 1 ns of ``hclk``) in every mode, and the locked limits budget no
scan port outside ``shift``::

   FAIL  sdc          21 of 23 items passed, 113 s
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 28 more: no [[timing.port]]
         gives input_ns (the SDC has [0, 0.5] ns as written at SS)
         fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 28 more: ...

Removing the delays in ``func`` moved the failure::

   FAIL  constrained  18 of 19 items passed, 138 s
         fail output_delay/func: 32 outputs have no set_output_delay: scan_out[0], ...

Fix
===

In ``func`` the chain inputs are now held at 0 by case analysis, which is sound because no flop
reads SI while ``scan_en`` is low. The chain outputs keep their delay, so they stay constrained,
and a false path with its reason removes them from timing, since outside shift they show only the
last flop of their chain. The flow mode keeps all scan port delays. With that SDC::

   PASS  exceptions   3 of 3 items passed, 155 s
   PASS  constrained  19 of 19 items passed, 156 s
   PASS  sdc          23 of 23 items passed, 158 s
   figures: timed_endpoints=46190 exceptions=14 excepted_endpoints=376 max_delays_ns=1.25
   SIGNOFF PARTIAL eie_engine (not signed off): 5 passed; ...

The same SDC passed the early run on the placed databases of place-3 and place-7, taps included
(``placement 2 of 2 items passed``).

Also in this round
==================

- The first reset bound covered every path from ``rst_n``. With ``scan_mode`` free in the flow
  that included the bypass to the valid outputs, where 1,250 ps minus the 650 ps output delay left
  600 ps for the whole reset tree. In the flow the bound now ends at registers. In ``shift`` the
  resets are tester inputs with the 4 ns budget and no exception.
- ``scan_en`` and ``scan_mode`` were first timed from both clocks. The ``hclk`` copy of ``scan_en``
  reached the clk flops as a crossing with 1 ns of input delay inside a 1.25 ns bound. Both now
  have input delay 0 in the flow, ``scan_en`` from ``clk`` and ``scan_mode`` from ``hclk``.

What was not checked
====================

The early run leaves out slack, parasitics, clock latencies and reference pins. Whether the scan
outputs meet the shift budget after routing is for the full sign-off run.
