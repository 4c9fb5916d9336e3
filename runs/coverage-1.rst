Coverage on the top (coverage-1)
================================

The first coverage run of ``dtf_top`` did not get past the build. Verilator instruments functions
for line coverage, which makes every function call impure to it, and it refuses an impure call in
an event control::

    %Error-UNSUPPORTED: rtl/tile/fit_engine.sv:212:33: Unsupported: Impure function calls in
    sensitivity lists
      212 |   always_ff @(posedge clk_phase[wrap(op_phase(OP_A) + 3)]) begin

The fit engine picks the phase clock of each sum register this way, seven times. These phase
numbers are now local parameters (``SUM_PHASE_A`` to ``SUM_PHASE_CHI2``) computed by the same
functions, so the sensitivity lists hold constants. Nothing else in the module changed, and the
bench passes as before.

Results
-------

=========================  ===================  ===================
run                        lines (bar 90%)      branches (bar 90%)
=========================  ===================  ===================
before the fix             no build             no build
fit engine fixed           97.8% (1562/1597)    93.9% (630/671)
with the mutant tests      97.9% (1564/1597)    94.0% (631/671)
=========================  ===================  ===================

The tests added for the mutants (see mutants-1) reach the deadline branch of the dispatch state
machine and the upper phi0 clamp. 34 points in constant functions, or in code that parameters
switch off, are not counted. No exclusion was needed, and ``signoff/dtf_top.toml`` has none.

What is left
------------

All of it can be reached, and none of it is needed for the bars:

* the TAP's Pause-DR, Pause-IR and Exit2 states and the Exit1 and Capture branches into them,
  which the bench's TAP driver never enters;
* the clamps of a fit at the other ends (phi0 below 0, kappa beyond 8,191 in either direction,
  kink beyond 32,767) and the momentum weights of large ``kappa`` in ``strip_check`` and
  ``cand_out``, which need steeply bent tracks;
* the saturation of a grid cell, of the isolation sum and of a 16-bit counter;
* an outer beat with no valid slot in ``seed_sender``, a seed with no outer slot in
  ``seed_buffers``, a BIST start while the controller runs, and the fabric reset's settling count
  seeing an acknowledge.
