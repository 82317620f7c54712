==============================================
032: proof of the partition's map_read mutant
==============================================

The miter in ``scripts/proofs/map_read/`` holds two copies of the partition's RTL at this commit, the original and
sign-off mutant 91 (``map_read`` without reset), with shared free inputs (block, table write, test and scan ports) and
one reset that the miter drives: low from power-up and after every free reset request, for at least
``RESET_CYCLES`` edges. The SRAMs are proof models whose read word is a free input, shared by both copies. The miter
asserts that both copies write the same words at the same addresses and read one address when both read, so any
contents that the real SRAMs (``views/sram``, read old word, output held while ``ce_in`` is low) can hold are
covered. The clock gate model holds its enable through the high phase, and a script turns every gated register
into an enabled register of ``clk_core``. Every register starts at zero, in both copies, so a power-up value of the
mutant's ``map_read`` other than 0 is not covered.

``make proof-map-read`` now compares the solver's result with the expected one for each task and exits 1 on any
other, an unknown result or a time-out included. ``make proofs`` runs every task.

.. code-block:: text

   make proof-map-read MAP_READ_TASK=spine
   SBY [../run] summary: engine_0 (smtbmc z3) returned pass for induction
   SBY [../run] summary: successful proof by k-induction.                    13 s
   make proof-map-read MAP_READ_TASK=spine_cover
   reached cover statement ... map_read_miter.sv:218 step 38  (copies differ in map_read, inside a reset)
   reached cover statement ... map_read_miter.sv:219 step 45  (first result)      DONE (PASS)
   make proof-map-read MAP_READ_TASK=spine MAP_READ_MUTANT=tests/cases/map_read_bad_mutant.patch
   failed assertion ... map_read_miter.sv:117 (res_valid)    DONE (UNKNOWN, rc=4), make exit 2

============================  ==================================  ==========================================
Task                          Before                              After
============================  ==================================  ==========================================
spine, k-induction, 16 cycles never run                           PASS, 13 s, induction depth 3
spine_cover, depth 64         never run (depth 44: FAIL)          PASS, 56 s, covers at step 38 and 45
single, one-cycle reset       prove: UNKNOWN after 319 s          bmc depth 32: not finished, see below
bad mutant, spine             never run                           UNKNOWN, make fails as required
bad mutant, spine_bmc         never run                           FAIL, trace at step 18, 24 s, make fails
spine_bmc, depth 24           never run                           PASS, 84 s
============================  ==================================  ==========================================

Second run
----------

The tasks left open above ran again on commit ``207b0bc`` beside the release sequence of run 034:

.. code-block:: text

   make proof-map-read MAP_READ_TASK=spine_bmc MAP_READ_MUTANT=tests/cases/map_read_bad_mutant.patch PROOFS_BUILD=build/proofs_bad
   summary:   failed assertion map_read_miter._witness_.check_5679 at map_read_miter.sv:117.5-117.53 step 18
   DONE (FAIL, rc=2)  proof-map-read spine_bmc: FAIL, expected PASS  (make exit 2)
   make proof-map-read MAP_READ_TASK=spine_bmc
   DONE (PASS, rc=0), 84 s
   make proof-map-read MAP_READ_TASK=single
   step 18 of 32 reached after about 1,600 s; DONE (TIMEOUT, rc=8)  proof-map-read single: TIMEOUT, expected FAIL  (make exit 2)

The bad mutant now fails the check with a real trace: ``res_valid`` differs at step 18, just after the 16-cycle
reset. The bounded check of the real mutant holds to depth 24 under the spine's reset, which the k-induction
proof already covers for all time. The one-cycle search timed out at the task's 1,800 s limit, so the check failed
as an undecided result, as it must.

What is open
------------

- The single task, a bounded check to depth 32, times out at step 18 (second run). The difference of run 026 inside
  the partition is not found by the solver, so the proof is not seen to tell the mutant apart under a one-cycle reset.
- Ports equal under a one-cycle reset was not tried. Gate level, scan and other mutants are not covered.
