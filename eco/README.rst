ID change
=========

Release 1.3 splits ``ID`` into family, grade and layout revision, and makes the change as a
metal-only ECO on the base layout of each level. The frozen RTL and testbench stay as they
are, so that make rebuilds the base database. ``id.patch`` carries the change, and make
applies it to a copy.

What the patch changes
----------------------

- ``rtl/fec_pkg.sv``: ``ID_VALUE`` is replaced by ``ID_FAMILY`` (0xbfec) and ``ID_REVISION``
  (0x02).
- ``rtl/register_file.sv``: ``ID`` reads ``{ID_FAMILY, ID_GRADE, ID_REVISION}``, where
  ``ID_GRADE`` is 0x01 at one column per cycle and 0x02 at two.
- ``tb/fec_bench_pkg.sv``: ``ID_VALUE`` is replaced by ``ID_VALUE_ONE`` (0xbfec0102) and
  ``ID_VALUE_TWO`` (0xbfec0202).
- ``tb/baskunchak_fec_tb.sv``: the testbench picks its ``ID`` expectation in its configuration
  detection, from the reset value of ``CONTROL``. Detection runs after the first reset and
  before the first read of ``ID``.

Against 0xbfec0001 only bits 0 and 1 change, with bit 8 (bit 9 in the grade), so the logic
is a zero detect of the address and one gate per changed bit.

How make applies it
-------------------

``make id-source`` copies ``rtl/`` and ``tb/`` into ``$(BUILD)/id_eco/source``, applies the
patch there with ``patch -p1`` and fails on any hunk that does not apply exactly. It then
writes ``$(BUILD)/id_eco/design.json``, the level's description with every RTL and testbench
file taken from the copy. The copy is made again whenever the content of the patch, the
description or a file in ``rtl/`` or ``tb/`` changes.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - description of the copy
     - sign-off configuration
   * - ``baskunchak_fec``
     - ``make id-source``
     - ``build/id_eco/design.json``
     - ``signoff/baskunchak_fec-id.toml``
   * - ``baskunchak_fec_l18``
     - ``make id-source DESIGN=design_l18.json``
     - ``build/l18/id_eco/design.json``
     - ``signoff/baskunchak_fec_l18-id.toml``

CI runs the testbench on the copy of each level with
``signoff run signoff/LEVEL-id.toml --only design,bench``.
