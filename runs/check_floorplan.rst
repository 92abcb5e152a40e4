============================
Floorplan check on bad input
============================

``scripts/check_floorplan.tcl`` holds a placed database and ``flow/settings.tcl`` to the
floorplan and scan targets. To see it fail, we damaged a copy of a placed database in three ways
(``CHECK_DB=build/flow/place_bad.odb``):

- cache macro 3 turned from R0 to R180,
- ``step_valid`` moved from the west edge to the south edge,
- the SI pin of ``u_step.state_data[27]`` disconnected from its chain.

The check exits with status 1 and names each fault::

   FAIL utilization: 62.50% of the core (target 54 +- 1)
   FAIL macro_pairs: 22 macros in 10 mirrored pairs u_cache.g_macro\[2\].u_sram.macro has no R0
        partner, u_cache.g_macro\[3\].u_sram.macro is R180
   FAIL keepouts: 4034 rows or cells inside halos or channels ROW_305_1 ROW_306_1 ...
   FAIL pin_sides: 1 pins off their edge {step_valid on {south}}
   FAIL scan_chains: 32 chains of 66 to 340 flops, 273 flops unchained {chain 7 forks or breaks
        after u_regfile.states\[13\]\[24\]$_DFFE_PP_}
   check_floorplan: 5 checks failed

The keep-out failure follows from the rotation, which moved the macro's outline over rows that
were cut for its old place. The utilization miss is real. On the unchanged database it is listed in
``signoff/pending`` and printed as OPEN (``place_252x168.rst``). A missing database fails as
well (``FAIL database: ... does not exist``).
