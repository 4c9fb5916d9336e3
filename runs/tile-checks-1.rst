Tile checks on bad inputs (tile-checks-1)
=========================================

Each check that the tile flow and ``scripts/check_floorplan`` make was run once on an input that
breaks it, to see it fail. None of these inputs is kept.

Floorplan and scan targets
--------------------------

A copy of the placed DEF of tile-place-1 had the ``res_valid`` pin moved from the north edge to the
south edge, and its chain definition had two neighbouring elements of chain 1 swapped. The check
failed on both and exited 1::

    pin_sides      FAIL  1 pins off their edge or layer {res_valid (north)}
    chains         FAIL  4 chains, 3 broken links {u_seeds.g_buffer\[0\].g_hit\[2\].value\[6\]$_DFF_P_/SI} ...
    check_floorplan: 2 checks failed

Stage checks
------------

The checks that stop a stage were called in a scratch session on the tile's floorplan database:

========================  ===============================================  ==========================================
check                     bad input                                        result
========================  ===============================================  ==========================================
constraint read           ``set_input_delay`` on ``seed_dta*``              stopped: port 'seed_dta*' not found
macros                    a ``fakeram7_128x64`` at (1, 1) um in R90        stopped: outside the core, in R90
supplies                  a buffer and that macro made without a connect   stopped: 4 supply pins unconnected
unconstrained endpoints   scan flops before stitching (``SI`` undriven)    stopped: 3,167 unconstrained endpoints
========================  ===============================================  ==========================================

The supply check also caught a real fault during development: the lockup latches that the stitch
adds had no supply connection until the stage connected supplies again after adding them.
