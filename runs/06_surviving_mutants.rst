Surviving control mutants 102 and 108
=====================================

The mutants check of run 05 left two control mutants alive, 18 of 20 caught (90%). We ran
the check alone (``signoff run signoff/baskunchak_fec.toml --only mutants``) twice: once on
commit 4a60973, which drew the same mutants and left the same two alive in 529 s, and once
with the drain read check of commit 152372e in the bench, in 522 s.

Mutant 108
----------

::

    note: survivor 108 (control): rtl/bch_decoder.sv:83: 'state == PASS2' stuck at 1, in the logic of u_bch.chien_pass

With ``chien_pass`` always set, the decoder raises ``q_read`` in every cycle of a drain except
those of the root search. The draining store then takes 35 reads of row 0 while the
locators are solved and 5 reads of row 119 after pass 2. The data of these reads is not used,
and the payload, records and drain timing are unchanged, so no port shows the fault. It shows
only in the activity of the frame store macros, on which the power figure rests.

The specification did not state the drain's reads precisely enough to test, so the BCH
decoder's note (Store reads) now gives the read sequence cycle by cycle. The bench checks it
with ``+drain_reads`` at the macro pins, through probes bound to the eight frame store
macros. With the probe file in the bench's file list, the mutants check caught 108, which
brought it to 19 of 20 control mutants (95%). Each of the twelve runs, repeated with the
mutant on, failed at its first drain.

::

    108,control,caught,test=ring_reset,"rtl/bch_decoder.sv:83: 'state == PASS2' stuck at 1, ..."

The sign-off's design check refuses that bench, because a bench may not reach inside the
design:

::

    FAIL  design       13 of 14 items passed, 61 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/frame_store_probe.sv:46 bind fakeram7_64x256

The probe file is therefore left out of the sign-off's bench. The check runs from
``tools/drain_reads.sh`` in CI instead, on all twelve runs (542 drains checked, 5 left out at
core resets), and fails at every drain with the mutant planted in a copy of the RTL:

::

    ERROR at 6008.184 ns (workload): drain from 4272.408 ns: FS2 macro A address 0 read in cycle 479 (locators and root search), where no access is specified
    ERROR at 6008.184 ns (workload): drain from 4272.408 ns: FS2 macro B address 59 read in cycle 1470 (end of the payload), where no access is specified
    ERROR: tb/baskunchak_fec_tb.sv:989: drain from 4272.408 ns on FS2: 478 and 478 reads in passes 1 and 2 as specified, 0 missing, 40 other accesses, 5 in end of the payload, 35 in locators and root search

In the sign-off's mutants check, 108 stays a survivor. The check can set such a mutant aside
when its analysis shows that only unused reads change, and it did not do so for 108.

Mutant 102
----------

::

    note: survivor 102 (control): rtl/ring_core_handshake.sv:72: bit 1 of a constant inverted in 'if (reset) begin', in the logic of u_ring_node.u_core_side.state (Yosys's $mux, pin B, bit 1 of 2)

The reset value of the core side's handshake state becomes ``ACKNOWLEDGE`` instead of
``IDLE``. No output of the core side can show this:

- During reset both designs drive ``acknowledge``, ``reg_valid`` and ``ready`` low.
- After reset the mutant leaves ``ACKNOWLEDGE`` for ``IDLE`` in the first cycle in which the
  synchronized request line is low. Until then it keeps ``acknowledge`` at its reset value of
  zero, and the unmutated design stays in ``IDLE`` because a take needs ``ready``.
- ``ready`` does not depend on the state. It rises only after the request line has been low
  for 24 cycles, and both designs are in ``IDLE`` from the first of those cycles on.
- The response and request registers load only in ``ACCESS`` or on a take, which neither
  design reaches while they differ.

The state flops are the only point that differs, and no port shows them outside scan. We
proved this on the module alone in a scratch folder: a miter of the module and its mutant,
with every input free and all registers starting at zero, gave equal values on all 77
output bits in every cycle (SymbiYosys with ABC's PDR, 0.5 s). The same miter with the reset
value set to ``ACCESS`` instead fails at step 2. The sign-off's own proof on the flat design
was undecided within its minute, so 102 stays listed as a survivor that no test can catch.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05 and commit 4a60973
     - probe file in the bench (refused by the design check)
   * - mutants caught, all
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - control mutants caught
     - 18 of 20 (90%), 102 and 108 alive
     - 19 of 20 (95%), 102 alive

The committed bench without ``+drain_reads`` observes the design as before, so its mutants
figures are those of the first column. That run of the mutants check was not repeated.
