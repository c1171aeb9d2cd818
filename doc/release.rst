Releases
========

Release 1.0
-----------

Release 1.0 of the unit ``eci`` is commit ``b3ea555``. It holds the frozen
RTL of f05fffe, the flow that builds both levels, the eight slices
``eci_slice`` in one row and the top ``eci``, and the hand-off views of both
levels as ``make handoff`` gathers them from that build.

Rebuilding it
~~~~~~~~~~~~~

The release builds from its own checkout with the tools that the README
names::

   git clone REPOSITORY eci && cd eci && git checkout b3ea555
   make signoff
   make handoff

``make signoff`` rebuilds the kit, synthesis, the slice and the top to GDS,
runs the sign-off command on each level and then the project's own checks.
``make handoff`` writes the views into ``build/handoff/`` with their manifest
and checks them. The flow runs at a fixed thread count, so a rebuild gives the
same layouts: the DEF files of run 19 and of the builds of run 18 are equal
byte for byte. A GDS file records the time at which it was written, so its
checksum changes with every build.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of b3ea555, beside
the locked limits so that the lock check applied, on 2026-12-21 from 03:26 to
04:26 (run 19). Then ``signoff run --release`` on each level, from the same
build, from 04:26 to 05:22. Each command's last line:

.. code-block:: text

   make signoff
   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: check-top-power passed
   SIGNOFF PASS eci: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signoff-checks passed

   signoff run signoff/eci_slice.toml --release
   SIGNOFF PASS eci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/eci.toml --release
   SIGNOFF PASS eci: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which compares each level's main
figures with ``runs/signoff.csv`` as ``make signoff`` recorded it; both pass
with 18 of 18 figures. The project's own checks of the same run:

.. code-block:: text

   scan shift: 5 chains of the slice and 43 of the top, 256 bits each, no mismatch
   reset from unknown: no control output unknown after reset, all four netlists
   flat timing: passed at ss (setup +79.2 ps, hold +32.9 ps) and ff (hold +12.7 ps)
   flat clk skew: 58.1 ps at ss, 48.1 ps at ff (limit 100 ps)
   slice utilization 52.26% (target 52%, within 0.5 points); SLVT 23.5%
   slices: 8, widest channel 6.048 um; pins: 1984 north, 1170 south, 77 west; top SLVT 1.2%
   ir split: VDD 2.354%, VSS 2.288% (limit 3%)
   table enables: 12 of 12 runs pass
   rc fit: slice 10.8 ps, top 14.8 ps (limit 25 ps)
   margins: passed, 0 faults

``make signoff`` exited 0: the block is signed off at release 1.0.

Hand-off
~~~~~~~~

``make handoff`` on the build of run 19 gathered 30 files, and its check
found the netlist, LEF, DEF, the six Liberty views and the GDS of each level
in agreement (pins, outline, corners and checksums).

.. list-table:: Hand-off manifest of release 1.0 (``build/handoff/manifest.txt``)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``eci_slice.gds``
     - 48,651,798
     - ``3bf536ab4f35286d4da8a0ace548d154add716afefab5579c631f5bb00b143b5``
   * - ``eci_slice.def``
     - 40,956,736
     - ``9d24f46f7c7a10e4c1b907299b3d134b94ffbca4d26e3d390dc8b033e2743d15``
   * - ``eci_slice.lef``
     - 127,880
     - ``54314354a238b3914fff40a27e3053c6c4046ca9f0c44e1da454f8bc501c37af``
   * - ``eci_slice_slow.lib``
     - 1,264,557
     - ``1a7150da8f214e18e466d7a459542ba30dcd990d28674f9cd7db4f3457ef04b1``
   * - ``eci_slice_shift_slow.lib``
     - 1,264,533
     - ``841044dc09a1ea5879b1c4fd66c1819fba839b381e582fdf1dc6b6e871545522``
   * - ``eci_slice_slow.spef``
     - 42,374,029
     - ``05cae1503e9095f1f4ea45e5ddb719aeef6c1b54626617f7af00f7bbc985b17b``
   * - ``eci_slice_typical.lib``
     - 1,260,482
     - ``a03f8cfa325ec524178e7db92b5a6720a08241e702f626b3accd1426c1669ad8``
   * - ``eci_slice_shift_typical.lib``
     - 1,260,588
     - ``55c5a76f1aad8c2f7cf890f2b7e20b196b9642427264d6fae591134e31379943``
   * - ``eci_slice_typical.spef``
     - 42,374,029
     - ``2f984ff77d881230a2dd0d34a75ab60279afcb65d53c64aff642942c1bcf9cd6``
   * - ``eci_slice_fast.lib``
     - 1,278,518
     - ``8ceaf3a1c8eea7b00249562a04cb81a118df6b382a56cef681aa8e8b14629acd``
   * - ``eci_slice_shift_fast.lib``
     - 1,278,742
     - ``27d285811bac6ece5916e4994ff871cb388e859b19f67288454e6ade36519c23``
   * - ``eci_slice_fast.spef``
     - 42,374,031
     - ``c7b6ab1732c2c002413cef672cba5945eba69ac1a6ff0627e8a15621132b57cd``
   * - ``eci_slice_func.sdc``
     - 3,900
     - ``e3b0a874f3d7d60bacb32e2554defbbc572e8e0db593b3252529ef2da57caf33``
   * - ``eci_slice_shift.sdc``
     - 2,699
     - ``0da1175b5eddf22e963d0e907d3fde5053e4bf49fb325d26fa36926e55bde89a``
   * - ``eci_slice.v``
     - 6,052,115
     - ``4f14be5c40427c7d63b393cc169b507a34bc6cfa53749ddd940665ce716bd12a``
   * - ``eci.gds``
     - 75,525,734
     - ``df78f2f3face0f4f75ad1c479171ba4d6b870f5d246df52fdc32dd595f83e811``
   * - ``eci.def``
     - 22,367,907
     - ``5bc71f74ab299c23b3b4c8b4b7c5c2cbac8ccc64be3ee14033e506a7ec20acec``
   * - ``eci.lef``
     - 862,596
     - ``7c6ac616758fbb0958a4fd3fed68f113db114489d15ef8c864e20bc1bcad202c``
   * - ``eci_slow.lib``
     - 8,246,513
     - ``12e257af115aaf0380da9cba3e8d3e1854e0317f471d8601d89eb3a7126692b9``
   * - ``eci_shift_slow.lib``
     - 8,245,874
     - ``71a566f99acbc93ba38fea46d3242315880b5252010a826bac3c486fd10469bc``
   * - ``eci_slow.spef``
     - 23,834,182
     - ``05f675e862058caf31ed2eb0b194b606224eca65537239264ddc6f93bbfc5d28``
   * - ``eci_typical.lib``
     - 8,166,308
     - ``83eeeb2eb688b7fa597e8615d1e1c645b49a56941dc7c26496566c071ebddcf8``
   * - ``eci_shift_typical.lib``
     - 8,165,883
     - ``1495d096b4622605d464407117b55b4cb814a34091139b451c78ca6ea1fe1d86``
   * - ``eci_typical.spef``
     - 23,834,182
     - ``05f675e862058caf31ed2eb0b194b606224eca65537239264ddc6f93bbfc5d28``
   * - ``eci_fast.lib``
     - 8,052,156
     - ``b5f4939937b36e382a3689d6693ae5a248be10722ff71cd1d5a5f1d42f3d3d1f``
   * - ``eci_shift_fast.lib``
     - 8,051,770
     - ``5a8854b02f4e26ad1281b6e97c394c66290ad60a8688f7610f243f65b17fc55a``
   * - ``eci_fast.spef``
     - 23,834,231
     - ``1911236c59b01314158e139e1abe4dd50caca36bbc34ad2bec3b2271a7e28657``
   * - ``eci_func.sdc``
     - 3,801
     - ``5c41bdf6a395e39dc443e589f8c6636340929a2222cb01b206d3486178da3b45``
   * - ``eci_shift.sdc``
     - 3,007
     - ``6753be525530e240af8dcbe61a16a599a501c1881402345f0cbde3c7521925a4``
   * - ``eci.v``
     - 3,904,826
     - ``3c38b4048e6446d71eea8a2b142ecc6873570fc39e37be7af7bfd7f454d98985``


Open items
~~~~~~~~~~

No item is open: ``signoff/pending`` is empty and no check fails or is
waived. These weaknesses stand, none of which fails a check:

* Three of the slice's 30 mutants and one of the top's survive the sign-off
  command's draw, which passes at 27 and 29 of 30. Two of the slice's hold a
  register file's read enable high while idle; the bench with the checker at
  the register file pins (``make check-table-pins``) catches them, but the
  sign-off bench may not look inside the unit. The third shows only from a
  four-state start from unknown flops. The top's compares one bit of a
  broadcast's destination in slice 0 as 1.
* The top's wire fit keeps 10.2 ps to its 25 ps bound, about one build's
  variation of its worst endpoint.
* The register files have typical timing only, so slow and fast figures that
  involve them are estimates.
* A timing of the top's outputs in a session of the layout tool read 21 to 61
  ps less slack than sign-off's table of every port. The cause is not known.

The release commit is not changed by later work, and ``make signoff`` on its
own checkout rebuilds it.

Release 1.0.1
-------------

Release 1.0.1 is commit ``bed4d1d``. It keeps release 1.0's RTL, flow and
layouts: the final DEF of each level is equal byte for byte to release 1.0's
(below). It changes what is handed off, how the port figures are measured,
and one run of the bench.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* Hand-off constraints that stand alone. Release 1.0's four SDC files sourced
  the sign-off command's procedures to find the reference register of the
  port budgets, so chip timing could not read them. ``make handoff`` now
  writes one SDC file per level, mode and corner (twelve files) with that
  register written out as a named pin, and the hand-off check times each
  file on the hand-off's own netlist, Liberty and SPEF, with the sign-off
  command's folder hidden, against the project's constraints. The hand-off's
  SPEF files are now sign-off's extraction of each level.
* One set of port figures. Sign-off's table of every port counts an output
  budget from the reference register's late arrival for setup and its early
  arrival for hold, without shared-path credit, and read the top's outputs
  up to 51.7 ps looser than a timer that takes that register as a capture
  clock (run 20). ``make check-port-timing`` times every port of both levels
  in both modes that way on sign-off's extraction and stands in for those
  figures; ``signoff/pending`` lists the difference as a fault of the
  sign-off command (reason starting ``tool:``).
* The top's mutant 28 (one bit of a broadcast's destination compare in
  slice 0 forced to 1) is caught: the bench's ``classchg`` run fills slice
  0's local entries with destinations one bit apart. Sign-off's draw now
  catches 30 of the top's 30 mutants.
* The equivalence targets are named after the check (``equiv-slice``,
  ``equiv-slice-bad``), and no file outside ``tools/`` names a tool.
* ``make ir-spec-power`` gives both levels' drop with the register files at
  the specification's 1.5 and 0.8 mW alone (run 21), beside the figures that
  sign-off judged, in the floorplan chapters and the integration notes.

Rebuilding it
~~~~~~~~~~~~~

::

   git clone REPOSITORY eci && cd eci && git checkout bed4d1d
   make signoff
   make handoff

Sign-off
~~~~~~~~

``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of bed4d1d, beside
the locked limits so that the lock check applied, on 2026-12-21 from 10:26 to
12:13 (run 22, beside a CI run for its first 23 minutes). Then
``signoff run --release`` on each level from the same build, each with its
own ``--out``, from 12:13 to 13:50 (26 and 71 minutes). Each command's last line:

.. code-block:: text

   make signoff
   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: check-top-power passed
   SIGNOFF PASS eci: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: signoff-checks passed

.. code-block:: text

   signoff run signoff/eci_slice.toml --release -j 8 --out build/signoff_release/eci_slice
   SIGNOFF PASS eci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/eci.toml --release -j 8 --out build/signoff_release/eci
   SIGNOFF PASS eci: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add the ``record`` check, which passed at both levels with
18 of 18 figures.

The record that ``make signoff`` wrote equals the committed
``runs/signoff.csv``, so the working tree of the clone stayed clean. The
project's own checks of the same run:

.. code-block:: text

   scan shift: 5 chains of the slice and 43 of the top, 256 bits each, no mismatch
   reset from unknown: no control output unknown after reset, all four netlists
   flat timing: passed at ss (setup +79.2 ps, hold +32.9 ps) and ff (hold +12.7 ps)
   flat clk skew: 58.1 ps at ss, 48.1 ps at ff (limit 100 ps)
   slice utilization 52.26% (target 52%, within 0.5 points); SLVT 23.5%
   slices: 8, widest channel 6.048 um; pins: 1984 north, 1170 south, 77 west; top SLVT 1.2%
   ir split: VDD 2.354%, VSS 2.288% (limit 3%)
   table enables: 12 of 12 runs pass
   port timing: 8 sessions passed; top outputs +208.2 ps setup at SS, +26.8 ps hold at FF
   rc fit: slice 10.8 ps, top 14.8 ps (limit 25 ps)
   margins: passed, 0 faults

``make signoff`` exited 0. The final DEF of each level is equal byte for
byte to release 1.0's:

.. code-block:: text

   9d24f46f7c7a10e4c1b907299b3d134b94ffbca4d26e3d390dc8b033e2743d15  eci_slice final.def
   5bc71f74ab299c23b3b4c8b4b7c5c2cbac8ccc64be3ee14033e506a7ec20acec  eci final.def

Sign-off's mutant draw caught 27 of the slice's 30 mutants and all 30 of the
top's.

Hand-off
~~~~~~~~

``make handoff`` on the build of run 22, started once sign-off had written the
top's extraction, gathered 38 files in 4 minutes. Its
check found the netlist, LEF, DEF, the six Liberty views and the GDS of each
level in agreement, the twelve SDC files free of any sourced file or sign-off
procedure, and in each of the eight timing comparisons (two levels, two
modes, setup at SS and hold at FF) every port's slack equal to the project's
constraints' to 0.000 ps, with no port unconstrained:

.. code-block:: text

   eci_slice: func slow setup: 503 ports (466 timed, 1 constant, 0 asynchronous, 36 unread, 0 unconstrained), worst 213.6 ps at gnt_valid[3]
   eci_slice: func fast hold: 503 ports (466 timed, 1 constant, 0 asynchronous, 36 unread, 0 unconstrained), worst 23.9 ps at ack_data[0]
   eci: func slow setup: 3229 ports (3068 timed, 1 constant, 0 asynchronous, 160 unread, 0 unconstrained), worst 178.9 ps at rsp_ready
   eci: func fast hold: 3229 ports (3066 timed, 1 constant, 2 asynchronous, 160 unread, 0 unconstrained), worst 26.8 ps at ack_ready[19]
   handoff check: eci_slice and eci agree

The DEF, LEF, Liberty, netlist and SDC files are equal byte for byte to those
of an earlier build of the same flow on the same day. The GDS and SPEF files record the time
at which they were written, so their checksums change with every build; the
SPEF files differ in their ``*DATE`` line only.

.. list-table:: Hand-off manifest of release 1.0.1 (``build/handoff/manifest.txt``, run 22)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``eci_slice.gds``
     - 48,651,798
     - ``0cb58e108b7e6c1cb84ae1326a5b7fa29ba1762e489871bdb8ba89191debd6de``
   * - ``eci_slice.def``
     - 40,956,736
     - ``9d24f46f7c7a10e4c1b907299b3d134b94ffbca4d26e3d390dc8b033e2743d15``
   * - ``eci_slice.lef``
     - 127,880
     - ``54314354a238b3914fff40a27e3053c6c4046ca9f0c44e1da454f8bc501c37af``
   * - ``eci_slice_slow.lib``
     - 1,264,557
     - ``1a7150da8f214e18e466d7a459542ba30dcd990d28674f9cd7db4f3457ef04b1``
   * - ``eci_slice_shift_slow.lib``
     - 1,264,533
     - ``841044dc09a1ea5879b1c4fd66c1819fba839b381e582fdf1dc6b6e871545522``
   * - ``eci_slice_slow.spef``
     - 60,571,299
     - ``a52134a8839e170691502c9e1c4326a993f593508e7b3d07598cc1a7d994705a``
   * - ``eci_slice_typical.lib``
     - 1,260,482
     - ``a03f8cfa325ec524178e7db92b5a6720a08241e702f626b3accd1426c1669ad8``
   * - ``eci_slice_shift_typical.lib``
     - 1,260,588
     - ``55c5a76f1aad8c2f7cf890f2b7e20b196b9642427264d6fae591134e31379943``
   * - ``eci_slice_typical.spef``
     - 60,571,299
     - ``a52134a8839e170691502c9e1c4326a993f593508e7b3d07598cc1a7d994705a``
   * - ``eci_slice_fast.lib``
     - 1,278,518
     - ``8ceaf3a1c8eea7b00249562a04cb81a118df6b382a56cef681aa8e8b14629acd``
   * - ``eci_slice_shift_fast.lib``
     - 1,278,742
     - ``27d285811bac6ece5916e4994ff871cb388e859b19f67288454e6ade36519c23``
   * - ``eci_slice_fast.spef``
     - 60,571,299
     - ``a52134a8839e170691502c9e1c4326a993f593508e7b3d07598cc1a7d994705a``
   * - ``eci_slice.v``
     - 6,052,115
     - ``4f14be5c40427c7d63b393cc169b507a34bc6cfa53749ddd940665ce716bd12a``
   * - ``eci.gds``
     - 75,525,734
     - ``66d3973372fa9c4f0c6d77bf5e4c1197c1b1631f85bba4d5cd3e4115f385f773``
   * - ``eci.def``
     - 22,367,907
     - ``5bc71f74ab299c23b3b4c8b4b7c5c2cbac8ccc64be3ee14033e506a7ec20acec``
   * - ``eci.lef``
     - 862,596
     - ``7c6ac616758fbb0958a4fd3fed68f113db114489d15ef8c864e20bc1bcad202c``
   * - ``eci_slow.lib``
     - 8,246,513
     - ``12e257af115aaf0380da9cba3e8d3e1854e0317f471d8601d89eb3a7126692b9``
   * - ``eci_shift_slow.lib``
     - 8,245,874
     - ``71a566f99acbc93ba38fea46d3242315880b5252010a826bac3c486fd10469bc``
   * - ``eci_slow.spef``
     - 22,237,555
     - ``4149438310cdf7d0835d5c67ecf91f41fd3618ff2ea925951e5e1ce0448d655b``
   * - ``eci_typical.lib``
     - 8,166,308
     - ``83eeeb2eb688b7fa597e8615d1e1c645b49a56941dc7c26496566c071ebddcf8``
   * - ``eci_shift_typical.lib``
     - 8,165,883
     - ``1495d096b4622605d464407117b55b4cb814a34091139b451c78ca6ea1fe1d86``
   * - ``eci_typical.spef``
     - 22,237,555
     - ``4149438310cdf7d0835d5c67ecf91f41fd3618ff2ea925951e5e1ce0448d655b``
   * - ``eci_fast.lib``
     - 8,052,156
     - ``b5f4939937b36e382a3689d6693ae5a248be10722ff71cd1d5a5f1d42f3d3d1f``
   * - ``eci_shift_fast.lib``
     - 8,051,770
     - ``5a8854b02f4e26ad1281b6e97c394c66290ad60a8688f7610f243f65b17fc55a``
   * - ``eci_fast.spef``
     - 22,237,555
     - ``4149438310cdf7d0835d5c67ecf91f41fd3618ff2ea925951e5e1ce0448d655b``
   * - ``eci.v``
     - 3,904,826
     - ``3c38b4048e6446d71eea8a2b142ecc6873570fc39e37be7af7bfd7f454d98985``
   * - ``eci_slice_func_slow.sdc``
     - 4,360
     - ``9e9a0556219984d8afabc55d24e38ca0e3583efe4a3f7094b4843cfb72299800``
   * - ``eci_slice_func_typical.sdc``
     - 4,365
     - ``65234b2ebb587f5953ac97119007ca667e2b29b528561f24881711226e75822e``
   * - ``eci_slice_func_fast.sdc``
     - 4,346
     - ``4abf6d5c0e863bc6d7b6032a8c2d6ae506c1f2bddc49ff09f319956251be3090``
   * - ``eci_slice_shift_slow.sdc``
     - 3,160
     - ``249b488e2326282259c18a8d54785a59eef3a11c5d7275b4cc45ff2ad0609293``
   * - ``eci_slice_shift_typical.sdc``
     - 3,165
     - ``c87442acbdfa4b94773ab6a939472f2680593b222922d1ea43d81e07e15aac15``
   * - ``eci_slice_shift_fast.sdc``
     - 3,146
     - ``55371f909e4cfeace461ab3575a891fd4a673b3db754204ac1ef6d354acf0915``
   * - ``eci_func_slow.sdc``
     - 4,237
     - ``25fc4e303a138fe0323e42b2d16b7ea8ab462089afb823c6c1905f4622655c33``
   * - ``eci_func_typical.sdc``
     - 4,239
     - ``11bd4c19d897a3dac0acf0c1dd443f0357f1ad058246249468a1c645c51f2146``
   * - ``eci_func_fast.sdc``
     - 4,236
     - ``a30e44df021d9c11734383bf1a8869e3a648ce57d5c545b9003ad348722725e4``
   * - ``eci_shift_slow.sdc``
     - 3,450
     - ``778d53d43c536f196cd93f8acf4c4033be7d13537b3fe3682ab9b2cf450d713b``
   * - ``eci_shift_typical.sdc``
     - 3,452
     - ``77655218b46e74ae4d067669fa99c9fe66b5e426d25f388adb0d19c10b3d53ce``
   * - ``eci_shift_fast.sdc``
     - 3,449
     - ``7dd97f325e43e6612eea715f2cf83d5f9fecfc58ef602479f8250b094229fdf5``


Open items
~~~~~~~~~~

One row of ``signoff/pending`` is open, ``check-port-timing``, whose reason
starts with ``tool:``: sign-off's port table and the project's port timing
differ on the outputs as described above, and the own check stands in. The
sign-off verdict does not rest on it. These weaknesses stand, none of which
fails a check:

* Three of the slice's 30 mutants survive the sign-off command's draw, which
  passes at 27 of 30. Two hold a register file's read enable high while
  idle; the bench with the checker at the register file pins
  (``make check-table-pins``) catches them, but the sign-off bench may not
  look inside the unit. The third shows only from a four-state start from
  unknown flops.
* The top's wire fit keeps 10.2 ps to its 25 ps bound.
* The register files have typical timing only, so slow and fast figures that
  involve them are estimates.
* The drop and the unit's 507.3 mW rest on sign-off's register-file power,
  which is larger than the specification's (run 21).

The release commit is not changed by later work, and ``make signoff`` on its
own checkout rebuilds it.

Release 1.1
-----------

Release 1.1 is commit ``648793e``. It adds the top register ``FLAG_MASK``
(:doc:`interface`, Flag mask), so that software can keep one slice's flags out of the class table
while that slice's ports are diagnosed. It is made as a functional ECO on
release 1.0.1's routed top. The frozen RTL, bench and flow stay as they are,
so ``make`` still rebuilds release 1.0.1's layouts from them, and the slices,
their layout and their sign-off are not touched.

The ECO's plan
~~~~~~~~~~~~~~

The change is two patches in ``eco/``, one to a copy of the RTL and one to a
copy of the bench and reference model, which ``make eco-sources`` applies
under ``build/eco/src``. The patched top is synthesized as the frozen top is.
The ECO stage then starts from release 1.0.1's routed top as ``make`` builds
it and copies the fan-in cones of the changed registers from the patched
netlist into the database. A cone is cut wherever the routed design already
has a net of the same function, so the change adds terms to the existing
logic and the read-back multiplexer is not rebuilt (design review E3). The
new cells go on free sites near their fan-in, with one free site beside each
as in the rest of the west block, and no start cell moves. The eight new
flops are scan flops on ``u_bank_gate``'s gated clock (E1), stitched at the
west end of a top ``clk`` chain. The touched nets are routed incrementally,
then fill, extraction, GDS and the hand-off views follow.

The goals of the ECO's sign-off configuration were derived from the change
before its first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - at most 90
     - 8 flops; 2 cells a bit for their reset and load (16); the address
       decode (3); a select and one term a bit into ``rdata[7:0]`` (18); the
       decode's term into ``error`` (3); the mask select by owner and the
       release term into the arbiter's valid (10). That is 58, and hold
       buffers on the new paths and the scan stitch may add up to half again
   * - ``cells_removed``
     - at most 20
     - a term added to a register's next state can leave that register's
       old last gate without a load: 10 registers change, at most 2 gates
       each
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 200
     - about 60 new nets, about 25 existing nets that gain a load (address,
       write data, state, owner, valid, reset, clock and scan enable), 10
       next-state nets and 2 scan nets, about 100 in all; the router may
       reroute as many neighbours again where it clears its own violations

The ECO's figures
~~~~~~~~~~~~~~~~~

The ECO stage (run 23, layout 7) derives the patch from the patched top's
synthesis in 31 s and applies, places and routes it in 15 s. Each of the ten
changed registers gets a term: ``rdata[7:0]`` an OR term of the kept
``mask_read`` bit, ``error`` an AND term of the kept ``mask_check``, and the
arbiter's ``req_valid`` an AND term of the kept ``taken``. Equal gates are
merged and a routed net that feeds several new gates feeds them through one
buffer. The patch is checked against the patched synthesis at every end point
before it is written, by simulation and by proof of the ends that it
touches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 24
   * - cells added
     - at most 90
     - 71 (8 scan flops, 19 inverters, 9 AND3, 9 OR2, 8 AO32,
       6 buffers, 12 others)
   * - cells removed
     - at most 20
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 200
     - 120
   * - new cells resized for slew
     -
     - 13, to the next drive strength or two
   * - hold cells added
     -
     - 0 (no repair round was needed)

.. list-table:: Sign-off's worst slack, release 1.0.1's top (run 22) and the ECO'd top (run 24), ps
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.0.1
     - Release 1.1
   * - ``func`` SS setup
     - +179.0
     - +179.1
   * - ``func`` SS hold
     - +51.4
     - +51.4
   * - ``func`` FF setup
     - +404.5
     - +406.5
   * - ``func`` FF hold
     - +21.3
     - +21.3
   * - ``shift`` SS setup
     - +892.9
     - +892.8
   * - ``shift`` SS hold
     - +51.4
     - +51.4
   * - ``shift`` FF setup
     - +948.4
     - +948.4
   * - ``shift`` FF hold
     - +21.3
     - +21.3

The frozen check held the ports, pin shapes, pin order, outline, placement
and clock tree of release 1.0.1's routed top, with the eight ``FLAG_MASK``
flops listed as the clock tree's only change (``frozen`` passed 7 of 7
items). Added cells are no change of what is kept, and the ECO removes none,
so they need no entry: the sign-off command fails an entry that matches
nothing.

What changed and why
~~~~~~~~~~~~~~~~~~~~

* ``FLAG_MASK`` (top address 0x09), so that software can keep one slice's
  flags out of the class table while that slice's ports are diagnosed
  (:doc:`interface`, Flag mask), without a respin of the slices. Releases
  pass from every slice (review E4), and the register loads only on a top
  write or a reset (review E1).
* The change is made as an ECO on release 1.0.1's routed top (The ECO's
  plan), with its own sign-off configuration, ``signoff/eci_eco.toml``: the
  same locked limits, the patched copy's design description, a frozen table
  against release 1.0.1's routed top and the goals above.
* ``make signoff`` rebuilds both levels of release 1.0.1, checks their final
  DEF files against the checksums in ``eco/release_1.0.1_def.sha256``, applies
  the ECO, signs off the slice and the ECO'd top, and runs the own checks on
  the ECO'd top with the slice. ``make handoff`` hands off the ECO'd top.
* CI adds the patched copy's lock, design and bench (``ci-function-eco``) and
  the equivalence proof of the patched top's synthesis against the patched
  RTL (``ci-equiv-eco``).
* The wire fit check gives its global-route sessions the reference registers
  of the port budgets that its extraction took (run 23). Release 1.0.1's top
  reads 17.2 ps that way.

Rebuilding it
~~~~~~~~~~~~~

::

   git clone REPOSITORY eci && cd eci && git checkout 648793e
   make signoff
   make handoff

The ECO stage needs the Z3 solver for its proofs and GNU patch for the
patched copy, beside the tools that release 1.0.1 needs.

Sign-off in the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 24 signed off the ECO'd top in the working build at aa1b04f:

.. code-block:: text

   signoff run signoff/eci_eco.toml -j 8 --record
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check passed on the ECO'd top with the slice (run 24 lists them),
and ``make handoff`` gathered 38 files whose check passed, with all eight
comparisons of the hand-off's constraints at 0.000 ps.

Release run
~~~~~~~~~~~

The release is made from a clean checkout beside the locked limits:
``make signoff``, then ``signoff run --release`` on ``eci_slice`` and
``eci_eco``, then ``make handoff`` (run 25). A first start on a61499a
rebuilt release 1.0.1's DEF files byte for byte, but its ECO'd top differed
from run 24's in the inputs of one AND3 of the read terms, because the patch
derivation read a gate's inputs in the order of a Python set. That start was
stopped after 11 minutes, and 648793e reads them in sorted order.

``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` on a fresh clone of
648793e ran on 2026-12-21 from 18:07 to 19:51 and passed every part:

.. code-block:: text

   signoff: signoff-build passed
   signoff: check-release-defs passed
   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: signoff-slice passed
   signoff: check-top-power passed
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff: signoff-eci-eco passed
   signoff: signoff-checks-eco passed

The final DEF files were release 1.0.1's for both levels and run 24's for
the ECO'd top, byte for byte, and ``--record`` left ``runs/signoff.csv``
unchanged. ``make handoff`` on the same build gathered 38 files and its
check passed, with all eight comparisons of the constraints at 0.000 ps.

``signoff run --release`` then ran on the same build, each with its own
``--out``: ``eci_eco`` from 19:54 to 20:52 and ``eci_slice`` from 20:53 to
21:18, each with the record of its figures against
``runs/signoff.csv``. Each command's last line:

.. code-block:: text

   signoff run signoff/eci_eco.toml --release -j 8 --out build/signoff_release/eci_eco
   SIGNOFF PASS eci_eco: 31 passed; not applicable: antenna, rebuilt, faults

   signoff run signoff/eci_slice.toml --release -j 8 --out build/signoff_release/eci_slice
   SIGNOFF PASS eci_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Hand-off manifest of release 1.1 (``build/handoff/manifest.txt``, run 25)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``eci_slice.gds``
     - 48,651,798
     - ``d0aae7daf6877f08e7eff14d45d51e61988b3cd1c87d78a630a49ac38c4dfabb``
   * - ``eci_slice.def``
     - 40,956,736
     - ``9d24f46f7c7a10e4c1b907299b3d134b94ffbca4d26e3d390dc8b033e2743d15``
   * - ``eci_slice.lef``
     - 127,880
     - ``54314354a238b3914fff40a27e3053c6c4046ca9f0c44e1da454f8bc501c37af``
   * - ``eci_slice_slow.lib``
     - 1,264,557
     - ``1a7150da8f214e18e466d7a459542ba30dcd990d28674f9cd7db4f3457ef04b1``
   * - ``eci_slice_shift_slow.lib``
     - 1,264,533
     - ``841044dc09a1ea5879b1c4fd66c1819fba839b381e582fdf1dc6b6e871545522``
   * - ``eci_slice_slow.spef``
     - 60,571,299
     - ``18aaa26fc04a331e1965afc6ea1d0698966fd3635fb9f7714622d0fef2630deb``
   * - ``eci_slice_typical.lib``
     - 1,260,482
     - ``a03f8cfa325ec524178e7db92b5a6720a08241e702f626b3accd1426c1669ad8``
   * - ``eci_slice_shift_typical.lib``
     - 1,260,588
     - ``55c5a76f1aad8c2f7cf890f2b7e20b196b9642427264d6fae591134e31379943``
   * - ``eci_slice_typical.spef``
     - 60,571,299
     - ``18aaa26fc04a331e1965afc6ea1d0698966fd3635fb9f7714622d0fef2630deb``
   * - ``eci_slice_fast.lib``
     - 1,278,518
     - ``8ceaf3a1c8eea7b00249562a04cb81a118df6b382a56cef681aa8e8b14629acd``
   * - ``eci_slice_shift_fast.lib``
     - 1,278,742
     - ``27d285811bac6ece5916e4994ff871cb388e859b19f67288454e6ade36519c23``
   * - ``eci_slice_fast.spef``
     - 60,571,299
     - ``18aaa26fc04a331e1965afc6ea1d0698966fd3635fb9f7714622d0fef2630deb``
   * - ``eci_slice.v``
     - 6,052,115
     - ``4f14be5c40427c7d63b393cc169b507a34bc6cfa53749ddd940665ce716bd12a``
   * - ``eci.gds``
     - 75,679,628
     - ``d39b57e096a6fbc49d4b9c63214c080d56fda74def4f4865c347f08b2e55aba5``
   * - ``eci.def``
     - 21,748,012
     - ``fd79a0630fe5671a26711eed7524a56649fdd0741ccf3a88965769cc6ffa8a5f``
   * - ``eci.lef``
     - 862,596
     - ``7c6ac616758fbb0958a4fd3fed68f113db114489d15ef8c864e20bc1bcad202c``
   * - ``eci_slow.lib``
     - 8,246,357
     - ``4591d97b7040aec7e5db889ed11cf3226e444135608d1b6c4b1ee9bb62cf020c``
   * - ``eci_shift_slow.lib``
     - 8,245,672
     - ``fb32844e7ff418a15d3ed1deb9b587880749f85c3baa7caa884e2bd738d1ee74``
   * - ``eci_slow.spef``
     - 22,432,597
     - ``4f72fc65c3ec6feb38c222d2b2110a1bbd7be0ef7f6669211e1ff7fe7cdccd28``
   * - ``eci_typical.lib``
     - 8,166,363
     - ``58564afd31f5c0a6ca1b6dbfe62750fa902635ffee5283330b42e40efe179c74``
   * - ``eci_shift_typical.lib``
     - 8,165,935
     - ``04d2f3e62599689153e5a35240797ba6caead4a75029495185f2744f0e5386ad``
   * - ``eci_typical.spef``
     - 22,432,597
     - ``4f72fc65c3ec6feb38c222d2b2110a1bbd7be0ef7f6669211e1ff7fe7cdccd28``
   * - ``eci_fast.lib``
     - 8,052,683
     - ``e9a8a4348a105b4631d0195811738212ea9f8b2bbcdcb538f60bc4deaaf36b09``
   * - ``eci_shift_fast.lib``
     - 8,052,304
     - ``e2bc633e56850add4f2d217252c9158bb0d7d3c9417e611a689466176330408b``
   * - ``eci_fast.spef``
     - 22,432,597
     - ``4f72fc65c3ec6feb38c222d2b2110a1bbd7be0ef7f6669211e1ff7fe7cdccd28``
   * - ``eci.v``
     - 3,917,777
     - ``6e200af86161f59404fde17b89266e3e747cfb986aa55d98015673a85cbe94ec``
   * - ``eci_slice_func_slow.sdc``
     - 4,360
     - ``9e9a0556219984d8afabc55d24e38ca0e3583efe4a3f7094b4843cfb72299800``
   * - ``eci_slice_func_typical.sdc``
     - 4,365
     - ``65234b2ebb587f5953ac97119007ca667e2b29b528561f24881711226e75822e``
   * - ``eci_slice_func_fast.sdc``
     - 4,346
     - ``4abf6d5c0e863bc6d7b6032a8c2d6ae506c1f2bddc49ff09f319956251be3090``
   * - ``eci_slice_shift_slow.sdc``
     - 3,160
     - ``249b488e2326282259c18a8d54785a59eef3a11c5d7275b4cc45ff2ad0609293``
   * - ``eci_slice_shift_typical.sdc``
     - 3,165
     - ``c87442acbdfa4b94773ab6a939472f2680593b222922d1ea43d81e07e15aac15``
   * - ``eci_slice_shift_fast.sdc``
     - 3,146
     - ``55371f909e4cfeace461ab3575a891fd4a673b3db754204ac1ef6d354acf0915``
   * - ``eci_func_slow.sdc``
     - 4,237
     - ``bb6e587e00f28197045f6b4e5ecc5021adef76b85427814ad1dd85804b284093``
   * - ``eci_func_typical.sdc``
     - 4,239
     - ``91b1690c08bcb816da18649bf028237d902010e6f9679478d85af37ae1118ffd``
   * - ``eci_func_fast.sdc``
     - 4,234
     - ``d78b19d2148ce0b38d9b366ebfe224613bfd2d0005d0c9113ff73625ad9f5024``
   * - ``eci_shift_slow.sdc``
     - 3,450
     - ``06f517b7d418c8bf5edc5a43003c641cc32534b83b1eb52ddbcbc361098680a6``
   * - ``eci_shift_typical.sdc``
     - 3,452
     - ``2e05e1425f033335b465f717653f047f375c81a24bade61932db75747c72ebb1``
   * - ``eci_shift_fast.sdc``
     - 3,447
     - ``19c3b845100135675c8272136874ed336a8082ebb89f9ead6e3e2dd32c1e74fe``

Targets and results
~~~~~~~~~~~~~~~~~~~

Release 1.1's figures, as the README gave them while release 1.1 was the
800 MHz product. The slice's come from run 22 and the ECO'd top's from run 24,
as each row names; release run 25 rebuilt both layouts byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 800 MHz product (release 1.1)
     - Measured by
   * - Core clock ``clk``, setup at SS, both modes
     - 800 or 850 MHz, 0 ps
     - slice +91.9 ps (run 22), top +179.1 ps (run 24)
     - sign-off ``slack``
   * - Egress clock ``egr_clk``, setup at SS
     - 750 MHz, 0 ps
     - slice +314.5 ps (run 22), top +305.9 ps (run 24)
     - flow, extracted
   * - Scan shift, setup at SS in shift mode
     - 100 MHz, 0 ps
     - slice +684.5 ps (run 22), top +892.8 ps (run 24)
     - sign-off ``slack``, shift mode
   * - Hold at SS and FF, both modes
     - 0 ps
     - slice +15.5 ps at FF (run 22), top +21.3 ps at FF (run 24)
     - sign-off ``slack``
   * - Uncertainty
     - setup 35 ps ``clk``, 40 ps ``egr_clk``; hold 8 ps
     - held at 3 corners, slice (run 22) and top (run 24)
     - sign-off ``sdc``
   * - Requests: ``req_valid``, ``req_data`` in, ``req_ready`` out
     - 500 ps
     - top in +342.1, +28.8 ps; out +348.3, +44.4 ps (run 24)
     - own check, per port
   * - Grants out
     - 625 ps
     - top +208.3, +36.6 ps (run 24)
     - own check, per port
   * - Acknowledgments on ``egr_clk``: ``ack_valid``, ``ack_data`` in, ``ack_ready`` out
     - 600 ps
     - top in +337.8, +32.9 ps; out +350.6, +26.8 ps (run 24)
     - own check, per port
   * - Configuration: ``cfg_valid``, ``cfg_data`` in, ``cfg_ready`` out
     - 550 ps
     - top in +188.0, +51.0 ps; out +410.3, +64.1 ps (run 24)
     - own check, per port
   * - Responses: ``rsp_valid``, ``rsp_data`` out, ``rsp_ready`` in
     - 550 ps
     - top out +380.3, +50.6 ps; in +179.1, +54.9 ps (run 24)
     - own check, per port
   * - Ports, worst hold at FF
     - 0 ps
     - 
     - own check
   * - Port registers' skew about the mean arrival, SS
     - 62.5 ps ``clk``, 66.7 ps ``egr_clk``
     - slice 9.7, 4.1 ps (run 22), top 4.9, 2.4 ps (run 24)
     - sign-off ``clocks``
   * - Core-clock skew across slices and top, flat
     - 100 ps
     - 58.3 ps at SS, 48.2 ps at FF (run 24)
     - own check
   * - Flat timing of the unit
     - 0 ps
     - setup +79.2, hold +12.8 ps at FF (run 24)
     - own check
   * - SLVT share
     - 28%
     - slice 23.5% (run 22), top 1.2% (run 24)
     - own check
   * - Outline
     - strip of about 6:1, locked, the grade on release 1.1's
     - slice 101.088 x 142.560 um (run 22), top 889.974 x 157.140 um, 5.7:1 (run 24)
     - sign-off ``goals``
   * - Utilization, routed slice
     - 52% (51.5 to 52.5)
     - 52.26% (run 22)
     - own check
   * - Channels between slices
     - 10 um
     - 6.048 um (run 24)
     - own check
   * - Pin edges
     - requests and grants north, acknowledgments south, configuration west
     - slice as planned (run 22), top 1,984 north, 1,170 south, 77 west (run 24)
     - own checks
   * - Layers
     - slice M1 to M6, top M7, power M8 and M9
     - slice no net above M6 (run 22), top no net above M7, supply to M9 (run 24)
     - sign-off ``routing``
   * - Static IR, per rail
     - 1% slice, 2% top
     - slice 0.43% VDD, 0.50% VSS (run 22), top 1.92% VDD, 1.79% VSS (run 24)
     - sign-off ``ir``
   * - Static IR, levels added
     - 3% per rail
     - 2.35% VDD, 2.29% VSS (run 24)
     - own check
   * - Throughput, decision latency
     - 3.2 or 3.4 G events/s a slice, 5 cycles
     - 3.2, 4 (run 22)
     - bench ``workload``
   * - RC fit, 1,000 worst endpoints
     - 25 ps
     - slice 10.8 ps (run 22), top 13.0 ps (run 24)
     - own check
   * - Stage margins (90, 60, 25 ps)
     - drift inside the margin
     - slice 6 of 6 (run 22), top 6 of 6 (run 24)
     - own check
   * - Coverage, lines and branches
     - 90%
     - top 99.3%, 99.4%, patched bench (run 24)
     - sign-off ``coverage``
   * - Mutants caught
     - 85% of 30, 70% of 20 control
     - slice 27 of 30 (run 22), top 30 of 30, 20 of 20, patched RTL (run 24)
     - sign-off ``mutants``
   * - DRC and LVS
     - no error beyond a stock block's
     - pass, slice (run 22) and top (run 24)
     - sign-off ``drc``, ``lvs``
   * - ECO: cells added, removed, moved; nets rerouted
     - 90, 20, 0; 200 (derived before the first run)
     - 71, 0, 0; 120 (run 24)
     - sign-off ``frozen``, ``goals``
   * - Cells, synthesized
     - ceiling 75,000 and 36,000
     - slice 26,380 (run 22), top 6,639 of its own, patched (run 24)
     - sign-off ``size``
   * - Placed instances
     - 212,000 estimated for the unit
     - slice 33,304 and 10 macros (run 22), top 16,441 of its own (run 24)
     - sign-off ``placement``

Open items
~~~~~~~~~~

Every target of release 1.1 is met. The slice's sign-off (run 22) and the
ECO'd top's (run 24) passed in both modes: bench, gate-level simulation,
coverage, mutants, equivalence and RTL match, crossings, structure, the frozen
check, timing at both corners, electrical, grid, IR, routing, DRC, LVS, goals
and levels. The equivalence proof of the patched synthesis against the
patched RTL passed, and so did the project's own checks of scan shift,
four-state reset, flat timing, skew, utilization, channels, pin edges, SLVT,
the IR split, the register files' enables, port timing, the hand-off and its
constraints, the wire fit and the stage margins. The ``egr_clk`` setup
figures of the release are the flow's own extracted timing of the same
layout, which sign-off's ``slack`` check covers within its worst figures.

One row of ``signoff/pending`` is open, ``check-port-timing``, whose reason
starts with ``tool:``, as in release 1.0.1. Sign-off's table of every port
reads the top's outputs up to 51.7 ps looser than the project's port timing
(run 20), and version 1.6d of the sign-off command read them the same way on
the ECO'd top (run 24). The sign-off verdict does not depend on that row, and
the project's port timing stands in for the port figures. These weaknesses
stand, none of which fails a check:

* Three of the slice's 30 mutants survive sign-off's draw (27 of 30 pass).
  Two hold a register file's read enable high while idle and change no
  output. The project's bench build with a checker at the register file pins
  (``make check-table-pins``) catches both, but the sign-off bench may not
  look inside the unit. The third cuts the long-reset path of one
  acknowledgment FIFO and shows only from a four-state start from unknown
  flops, which sign-off's mutant runs do not make.
* The wire fit compares two sessions that each pick the port budgets'
  reference register. On the ECO'd top they picked different ones and the fit
  read 27.9 ps. The check now gives the global-route sessions the
  extraction's registers (run 23), which reads release 1.0.1's top at
  17.2 ps where it read 14.8 ps before.
* The patched RTL keeps the mask's decode and terms as nets of their own
  (``(* keep *)``) so that the ECO can add them as terms. The equivalence
  proof of the patched synthesis holds only from reset. The bench's check
  that flags sent well before a mask write use the old value is not
  exercised in its twelve runs, because the specification gives no latency
  from an acknowledgment to the west end of the flag stream.
* The register files have typical timing only, so slow and fast figures that
  involve them are estimates, derated 10% by sign-off.
* The flow's own stages time the router's extraction, against which
  sign-off's median net has 9% less capacitance and 8% more resistance
  (run 20). The wire fit and the stage margins are measured against the
  router's.
* The drop and the unit's 507.3 mW rest on sign-off's register-file power,
  about 4.4 mW a macro from the register files' timing view plus the
  specification's 1.5 or 0.8 mW. At the specification's figures alone the
  block draws 152.5 mW and the levels' drops add to 1.14% on ``VDD``
  (run 21). The grid stays sized for the larger figure.

The release commit is not changed by later work, and ``make signoff`` on its
clone rebuilds it.

Release 1.2
-----------

Release 1.2 is commit ``d075990``. It adds the 850 MHz grade of release
1.1's function (:doc:`grade_850`): both levels built from synthesis with
``clk`` at 1.176 ns, on release 1.1's outlines, pins by slice, supply pins
and locked bench, and signed off on their own configurations
``signoff/eci_slice_850.toml`` and ``signoff/eci_850.toml``. Releases 1.0.1
and 1.1 are unchanged: ``make signoff`` rebuilds their DEF files byte for
byte beside the grade.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The grade itself, selected by ``GRADE=850`` and built in ``build/850``:
  its copy of the sources (release 1.1's patched RTL, proved equal register
  by register by ``make GRADE=850 equiv-grade-rtl``), its constraint files
  and its flow settings by stage (:doc:`grade_850`, Settings by stage).
* Hold repair in the grade's stages first mends each miss by the change of
  least setup cost (``flow/hold_mend.tcl``), the top's tree stage puts in the
  outputs' hold, and the global-route stage keeps the reset broadcast as
  placed (run 30). This closed the two ``egr_clk`` stage margins that the
  first full pass missed and took the grants from +89.3 to +231.2 ps. Release
  1.1's settings leave each of these steps off.
* The grade's settings by stage (:doc:`grade_850`, Settings by stage):
  synthesis at high effort with sizing held to 1.2 times a cell's area
  (run 26), M8 straps of 1.8 um on a 5.6 um pitch, which took the top's drop
  on ``VDD`` from 2.04% to 1.87% with M9 unchanged (run 27), and twice the
  spacing on long band nets, which took the top's wire fit from 110.0 to
  21.4 ps (run 28). No logic was restructured, and CI runs the grade's RTL
  proof.
* ``make signoff`` runs every own check in a make call of its own, ends by
  naming every own check that failed, pending or not, and fails on a failed
  build or sign-off run and on a failed own check without a pending row. It
  holds release 1.1's ECO'd top and the grade's levels to their DEF
  checksums (``eco/release_1.1_def.sha256``, ``eco/grade_850_def.sha256``)
  as it holds release 1.0.1's.
* ``make GRADE=850 handoff`` gathers the grade's views into
  ``build/850/handoff``; the integration notes give the grade's figures and
  what differs from release 1.1's views (:doc:`integration`).
* The ECO stage of release 1.1 stops with the router's message where its
  detailed route fails, in place of a retry that no run had taken; release
  1.1's DEF is unchanged.

Rebuilding it
~~~~~~~~~~~~~

::

   git clone REPOSITORY eci && cd eci && git checkout d075990
   make signoff
   make GRADE=850 handoff

``make signoff`` needs the tools that release 1.1 needs. ``make GRADE=850
handoff`` writes the grade's views into ``build/850/handoff/`` with their
manifest and checks them. ``make handoff`` still hands off release 1.1.

Release run
~~~~~~~~~~~

The release was made from a fresh clone of d075990 beside the locked
limits, with an empty build folder (run 32). ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=14`` ran on 2026-12-22 from 05:17 to
06:44 (5,182 s) and exited 0. It rebuilt release 1.0.1's DEF files, release
1.1's ECO'd top and the grade's two levels byte for byte against their
checksums, ``--record`` left ``runs/signoff.csv`` unchanged, and its last
lines named no failed check:

.. code-block:: text

   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 7 parts, 0 failed; 27 own checks, 0 failed
   signoff: every part and own check passed

``signoff run --release`` then ran on the same build, each with its own
``--out``, while a CI run and the hand-off ran beside them:

.. code-block:: text

   signoff run signoff/eci_slice_850.toml --release -j 14 --out build/signoff_release/eci_slice_850
   SIGNOFF PASS eci_slice_850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/eci_850.toml --release -j 14 --out build/signoff_release/eci_850
   SIGNOFF PASS eci_850: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both add the ``record`` check, which held each level's figures to
``runs/signoff.csv`` (18 of 18 items at each level). ``make GRADE=850
handoff`` on the same build gathered 38 files in 75 s, and its check passed,
with all eight comparisons of the hand-off's constraints at 0.000 ps; its
four damaged copies each failed the check with its own message.

CI (``.ci/run``, which calls ``make ci``) ran beside the two release runs on
a fresh clone of d075990, with an empty HOME and ``CI_JOBS=4``. It passed all
13 steps in 24 minutes (1,439 s), and its longest step was the top's bench,
coverage and mutants (681 s). CI has not been timed on an idle machine at its
default of 14 jobs since f85bdab, where it took 12 minutes before release
1.1's and the grade's steps were added.

The grade's final DEF files, which ``eco/grade_850_def.sha256`` holds, are
``e49ebf539a3393f1e6f4e29692a5b500c524e9dbab0ad4702675210df4725e6d``
(slice) and ``497f09a91ec3da0b0b06263cb30d76138faeb9a8929b355b20ee37fb952aebef``
(top).

.. list-table:: Hand-off manifest of release 1.2, the 850 MHz grade (``build/850/handoff/manifest.txt``, run 32)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``eci_slice.gds``
     - 48,119,482
     - ``f625788a194a0c5be30a6e2f108cf94dee6840ca609a10a971c18ecb7a47873f``
   * - ``eci_slice.def``
     - 40,547,196
     - ``e49ebf539a3393f1e6f4e29692a5b500c524e9dbab0ad4702675210df4725e6d``
   * - ``eci_slice.lef``
     - 121,378
     - ``c33e4303e5420083ad5fe2486519a888ba174287af1e95479d3e1aa33b1fc4ec``
   * - ``eci_slice_slow.lib``
     - 1,223,250
     - ``5f0b6a3bae7444e885ede1e0983063e6aa8dffa35b4d86dbc42297669de1fba2``
   * - ``eci_slice_shift_slow.lib``
     - 1,223,835
     - ``a04572969d5ba2197ce0f7b27cfcb82d29f93761a92642a03f671c2a080c5073``
   * - ``eci_slice_slow.spef``
     - 60,324,167
     - ``b322952ab922e49f890337a3ea14663f79449364ec3392996b839d722134df07``
   * - ``eci_slice_typical.lib``
     - 1,225,959
     - ``823a7ad7189b005b7a147318a6b20069ad1d80ff80514bda978e167cb479f7ee``
   * - ``eci_slice_shift_typical.lib``
     - 1,226,093
     - ``ca45cdad972a5b81bfebb3827cbe54ef974a369f05391a547dfb67fba086343a``
   * - ``eci_slice_typical.spef``
     - 60,324,167
     - ``b322952ab922e49f890337a3ea14663f79449364ec3392996b839d722134df07``
   * - ``eci_slice_fast.lib``
     - 1,238,479
     - ``bb10c7921287e100d0a0c300abca722c612a30592e6bfa123e056f75f87d485f``
   * - ``eci_slice_shift_fast.lib``
     - 1,238,492
     - ``181309ca6042de2b1e5057a28c78d0bdaa1eff859836459f455d1f5c11f51db5``
   * - ``eci_slice_fast.spef``
     - 60,324,167
     - ``b322952ab922e49f890337a3ea14663f79449364ec3392996b839d722134df07``
   * - ``eci_slice.v``
     - 5,978,466
     - ``7c0c47d2bc5e075ba1e70a1ebb1ae668666d5334150382aeecb8766d494c5b74``
   * - ``eci.gds``
     - 75,091,172
     - ``52621ad18b9ea04f66d89cfb80d9d3d61138c73ac3fa8ca7600b715b713621e5``
   * - ``eci.def``
     - 22,145,651
     - ``497f09a91ec3da0b0b06263cb30d76138faeb9a8929b355b20ee37fb952aebef``
   * - ``eci.lef``
     - 871,187
     - ``9859d2749b0108fafa1716b35c9ecd97d09a47575b4841d7d7480a3378d3e072``
   * - ``eci_slow.lib``
     - 8,353,819
     - ``b1eae4c6497c974a1185f69225bbbeb92a07fa0f3207b9e0f7bd349861857461``
   * - ``eci_shift_slow.lib``
     - 8,354,290
     - ``c8c007901946a8b28e1ff36a5b03fc73ff31f415e94c09d3b64a900590ad975f``
   * - ``eci_slow.spef``
     - 22,061,394
     - ``c2fdef931bfd7b8d3bae156bc22153ee354d1bf8b0b3fef2ac0e8ca01d68a297``
   * - ``eci_typical.lib``
     - 8,384,826
     - ``9e2241f6b2fb53ef0c0616280946384c35a517f22e0e911dc4cee390eb723f7a``
   * - ``eci_shift_typical.lib``
     - 8,385,131
     - ``da339894a051d787402427015ad2e5dd79c78565252a88470aac852fed3107f8``
   * - ``eci_typical.spef``
     - 22,061,394
     - ``c2fdef931bfd7b8d3bae156bc22153ee354d1bf8b0b3fef2ac0e8ca01d68a297``
   * - ``eci_fast.lib``
     - 8,146,974
     - ``ff34168e29fb3f88fc60e28319f40e9a479d1634799b550627e3386271dc7a4a``
   * - ``eci_shift_fast.lib``
     - 8,146,988
     - ``d3ed475f79e23be851571f0f76f2d477a6bcc10a2c11c91c4d827213b424de5e``
   * - ``eci_fast.spef``
     - 22,061,394
     - ``c2fdef931bfd7b8d3bae156bc22153ee354d1bf8b0b3fef2ac0e8ca01d68a297``
   * - ``eci.v``
     - 3,671,466
     - ``4cc1addc894a6805722d358d2ba5f7db5d9164c303c8c246f0b4bdaf09f6b4fd``
   * - ``eci_slice_func_slow.sdc``
     - 4,345
     - ``81d91f5d42bb351a2fbca80300b6be6363e3b46a1508e811050687cbbcd7fb58``
   * - ``eci_slice_func_typical.sdc``
     - 4,354
     - ``f3a7f04628d43ecd0ce1ebf094a47343e09c20f12078408dc1e302a0b6d62a83``
   * - ``eci_slice_func_fast.sdc``
     - 4,364
     - ``412b5540690893ef16032d346db9f9c2f75a9b0fe59abb25ef6b0a7a10ea3210``
   * - ``eci_slice_shift_slow.sdc``
     - 3,141
     - ``103084689f8f5d13e7fa864bb3e7ce70f6b770d9b042f6156af8edb331a4c57b``
   * - ``eci_slice_shift_typical.sdc``
     - 3,150
     - ``04755c56aeff94c0f916acf0d1b4a7c7a861b1cc72e715ee3a8db81c9dd9593c``
   * - ``eci_slice_shift_fast.sdc``
     - 3,160
     - ``3c5819fd503cf547f5b1d5b6a64a915cb3789bfa4a989359c306262f0c23e3bc``
   * - ``eci_func_slow.sdc``
     - 4,239
     - ``cc15116f7965a5a3c5fed5bcc33efa12273a0a3b0b42cb2788dd46efd46ad4bb``
   * - ``eci_func_typical.sdc``
     - 4,249
     - ``10ec06133bb295779fbeccec9ce7f11a4a3be25fa9d690f61de6e6d799b03539``
   * - ``eci_func_fast.sdc``
     - 4,240
     - ``79f9bf765d9bdb6ec059bb7671cdb2850a123fe9081e934fb8804fa13a6a65fd``
   * - ``eci_shift_slow.sdc``
     - 3,448
     - ``503f8fc4047d646cd533001eeff4ece468c27081481efad3c60e08278f477545``
   * - ``eci_shift_typical.sdc``
     - 3,458
     - ``fc065efed7d73787ca073ded8e60f90770649f9c87cae1bc66d9dbb672e3f277``
   * - ``eci_shift_fast.sdc``
     - 3,449
     - ``7796b6755ca6222d87a1e44c05a130ea5a3dd8647dab36e0b995428107262935``

Open items
~~~~~~~~~~

One row of ``signoff/pending`` is open, ``check-port-timing``, whose reason
starts with ``tool:``: sign-off's port table reads the grade's grants about
52 ps looser than the project's port timing (``gnt_pace[10]``, +283.0
against +231.2 ps), as it does release 1.1's, and the own check stands in.
These weaknesses stand, none of which fails a check:

* Flat hold at FF is +3.9 ps, on two top inputs that the hold mend takes to
  the top's 20 ps margin and flat timing reads about 16 ps lower (run 30).
* The top's wire fit moved between 16.8 and 26.2 ps across the trials of
  run 30, so it stays sensitive to small changes of either level.
* The slice's three surviving mutants of release 1.1 survive the grade's
  draw too (27 of 30).
* The register files have typical timing only, so slow and fast figures
  that involve them, and the power and drop figures, are estimates.
* A make call that builds the slice and then the top hashes the top's
  stages on the slice views that existed when it started, so a later call
  rebuilds the top (to the same layout). ``make signoff`` builds each level
  in a make call of its own and is not affected.

The release commit is not changed by later work, and ``make signoff`` on its
clone rebuilds it.

Release 1.3
-----------

Release 1.3 is commit ``a7814cf``, the next base of the 800 MHz product. It builds release 1.1's
function (the frozen RTL with the flag-mask patch, so that ``FLAG_MASK`` is
native) from synthesis at 800 MHz, on release 1.1's constraints, outlines,
pins, M9 supply pins and IR shares, with the repair cells of release 1.1
removed at their cause and spare cells placed for metal-only ECOs. It is
selected by ``GRADE=r13``, built in ``build/r13`` and signed off on
``signoff/eci_slice_r13.toml`` and ``signoff/eci_r13.toml``, on the locked
limits ``eci_slice`` and ``eci``. Releases 1.0.1, 1.1 and 1.2 are unchanged:
``make signoff`` rebuilds their DEF files byte for byte beside it.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Every stage writes a census of the cells it adds, by step and cause, and
  ``make instance-census`` counts them in the routed layouts (:doc:`plan`,
  Repair cells by cause). Over the unit the repair buffers fall from 43,885
  to 32,797 and the hold cells from 22,955 to 13,424 (run 33).
* The slice's global placement keeps no buffering of its own; electrical and
  setup repair put in what a limit or a path needs.
* The top's band nets get planned repeaters, one every 60 um, with their
  drivers sized up, and the router's repair against crosstalk is ended at
  the top (its hook in ``tools/``).
* The hold mend of the 850 MHz grade runs at every stage of both levels that
  repairs hold, and the top's outputs get their hold at the tree stage. The
  mend keeps an end that its third change covers; release 1.2's DEF files do
  not change with that fix.
* Spare cells: 23 groups (322 cells) a slice and 54 groups (756 cells) at the
  top, within 40 um of every cell (:doc:`floorplan`, Spare cells;
  :doc:`top_floorplan`, Spare cells; :doc:`integration`, Metal-only ECO),
  checked by ``make GRADE=r13 check-spares``.
* The base's RTL is release 1.1's patched RTL, proved equal to it by ``make
  GRADE=r13 equiv-grade-rtl`` in CI, which also runs early sign-off of both
  levels of release 1.3.
* The top's picture shows M1 to M3, where the slices, the band and the west
  block can be told apart; the straps above hid them.
* The slice's stages and the top are built in make calls of their own, so
  that one make call builds the slice and the top on current inputs.
* The 850 MHz grade's top power settings are regenerated from layout C's
  slice sign-off (66.88 mW against layout B's 66.89 mW), and
  ``check-top-power`` holds a committed figure to its report within 0.01%.

Rebuilding it
~~~~~~~~~~~~~

::

   git clone REPOSITORY eci && cd eci && git checkout a7814cf
   make signoff
   make GRADE=r13 handoff

``make GRADE=r13 handoff`` writes release 1.3's views into
``build/r13/handoff/`` with their manifest and checks them.

Release run
~~~~~~~~~~~

The release was made from a fresh clone of a7814cf beside the locked limits,
with an empty build folder (run 36). ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=14`` ran on 2026-12-22 from 15:15 to 17:00 (6,005 s) and exited
0. It rebuilt release 1.0.1's DEF files, release 1.1's ECO'd top, the
grade's two levels and release 1.3's two levels byte for byte against their
checksums, and its last lines named no failed check:

.. code-block:: text

   SIGNOFF PASS eci_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eci_slice_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_r13: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 10 parts, 0 failed; 41 own checks, 0 failed
   signoff: every part and own check passed

``--record`` changed one figure of ``runs/signoff.csv``: the grade's top power
read 537.969 mW against 538.049 mW, because its power settings now carry
layout C's slice power (66.88 mW); the layouts are unchanged. Every other
figure of the six configurations was as recorded, release 1.3's those of
run 35.

``signoff run --release`` then ran on the same build on both configurations
of release 1.3, one at a time, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/eci_slice_r13.toml --release -j 14 --out build/signoff_release/eci_slice_r13
   SIGNOFF PASS eci_slice_r13: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/eci_r13.toml --release -j 14 --out build/signoff_release/eci_r13
   SIGNOFF PASS eci_r13: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both add the ``record`` check, which held each level's figures to
``runs/signoff.csv``. ``make GRADE=r13 handoff`` on the same build gathered
38 files in 52 s, and its check passed, with all eight comparisons of the
hand-off's constraints at 0.000 ps; its four damaged copies each failed the
check with its own message.

CI (``.ci/run``, which calls ``make ci``) ran beside the release run on a
fresh clone of a7814cf, with an empty HOME and ``CI_JOBS=4``. It passed all
15 steps in 20 minutes (1,228 s); its longest step was the top's bench,
coverage and mutants (565 s). It has not been timed on an idle machine.

Release 1.3's final DEF files, which ``eco/release_1.3_def.sha256`` holds,
are ``5d761c4b32942583155d5fa9f6df3436a2fb8c62690a73c9605b997f037cf154``
(slice) and ``f6e5d3ed2472f2f231def003cd43bae44fc35b42963da536b45653974f29d86c``
(top).

.. list-table:: Hand-off manifest of release 1.3 (``build/r13/handoff/manifest.txt``, run 36)
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``eci_slice.gds``
     - 49,094,542
     - ``4f85f4ecde8f896613ab27c87d0c499b1d5536a487b0fd7d3deae7ddfe21b7df``
   * - ``eci_slice.def``
     - 40,919,833
     - ``5d761c4b32942583155d5fa9f6df3436a2fb8c62690a73c9605b997f037cf154``
   * - ``eci_slice.lef``
     - 129,453
     - ``4389b142553e78efd16505805f983194310c247974a4fe6d69706a5c8a31c3a3``
   * - ``eci_slice_slow.lib``
     - 1,285,394
     - ``aaaf78cc8edf65812a10d2a7963f6d976e4cc36c1c913b96ebb04b8c73773bae``
   * - ``eci_slice_shift_slow.lib``
     - 1,285,282
     - ``a1480fd1d84515e32c55b5bc3456d78bbfe75f9698660466a4b883edb15862ca``
   * - ``eci_slice_slow.spef``
     - 61,158,896
     - ``212e8a5aee020a4135257585989e2fa3549dd675f40a627e0bcf120482e99da6``
   * - ``eci_slice_typical.lib``
     - 1,251,296
     - ``15ed2448c43b6041d93b6e9137ec0e1e879179a5810847b7171a4695cf564523``
   * - ``eci_slice_shift_typical.lib``
     - 1,251,575
     - ``d2a379c14a0e0d47f04fe2816cbf0659b1da295eb8df8007549a7e9ec0ece58e``
   * - ``eci_slice_typical.spef``
     - 61,158,896
     - ``212e8a5aee020a4135257585989e2fa3549dd675f40a627e0bcf120482e99da6``
   * - ``eci_slice_fast.lib``
     - 1,280,668
     - ``3fd2b10c1aa6048c7afc78c9cd31b07fd1a08aa09a8e55b15f6551bec875330d``
   * - ``eci_slice_shift_fast.lib``
     - 1,280,684
     - ``74526ee98f58ae83f2092b058213d5e6a4f4dd837bba4072bdf4b95618c50a01``
   * - ``eci_slice_fast.spef``
     - 61,158,896
     - ``212e8a5aee020a4135257585989e2fa3549dd675f40a627e0bcf120482e99da6``
   * - ``eci_slice.v``
     - 5,949,795
     - ``c899c410eaa35d40426bb20843af19d0c7df2082444701f5fd5e81fbb2d517c7``
   * - ``eci.gds``
     - 75,394,740
     - ``578a0870bbc8eb67dfab4030069e5aead7fbe07f997b0634f6bfece4175ffb60``
   * - ``eci.def``
     - 21,363,462
     - ``f6e5d3ed2472f2f231def003cd43bae44fc35b42963da536b45653974f29d86c``
   * - ``eci.lef``
     - 857,030
     - ``23282b7f050e57cb7fcb625c30b3a9f9e418895602bfd0e79c8ae7b746b5ab15``
   * - ``eci_slow.lib``
     - 8,434,160
     - ``c67b58bdcdb7a9ecf18fd415feb70b3ee2bdf9bb668640b8cfa38aba4a669503``
   * - ``eci_shift_slow.lib``
     - 8,432,633
     - ``fa5f50d0554cbc8b5f44e9da7cfec65da93993be593bcca9b5e25f46e1e451da``
   * - ``eci_slow.spef``
     - 21,214,099
     - ``3d754d1d21523e36efa8ca0c7c2005ff27c044e996b56833f73208a3bb3d471f``
   * - ``eci_typical.lib``
     - 8,481,558
     - ``3ffaaaa10a63c6ca5337347275eb53fe9497f80c317dddf0fd9ba2647dbdde35``
   * - ``eci_shift_typical.lib``
     - 8,480,989
     - ``fd4124e1166464346f291e08fb9c8a5eeb450ccbb8e496d63e0ccc4b279c8844``
   * - ``eci_typical.spef``
     - 21,214,099
     - ``3d754d1d21523e36efa8ca0c7c2005ff27c044e996b56833f73208a3bb3d471f``
   * - ``eci_fast.lib``
     - 8,199,127
     - ``edd1c926ed41f755e0e08ddef795b14672b860b4657b000fc1d380102ef2f446``
   * - ``eci_shift_fast.lib``
     - 8,198,993
     - ``09438671cfe632e3766935f9cf6f5617d98cbf0bc98d3318461c66df7117eee5``
   * - ``eci_fast.spef``
     - 21,214,099
     - ``3d754d1d21523e36efa8ca0c7c2005ff27c044e996b56833f73208a3bb3d471f``
   * - ``eci.v``
     - 3,703,537
     - ``e5da64491ad9ed8e23d23d0147d182b34d9a089d29e6d4456276e62d0c040b1d``
   * - ``eci_slice_func_slow.sdc``
     - 4,357
     - ``bb2cce0e4a0dcce29629b8dfbcd04924a56698ea2ecd3241a05b9004a935307b``
   * - ``eci_slice_func_typical.sdc``
     - 4,369
     - ``4f576dacee0103fffa1b2bf9087650328c55ec211801e4dabd29b409b65541d4``
   * - ``eci_slice_func_fast.sdc``
     - 4,355
     - ``f2bab4c8978506dcc68d6f1bfa952086a299e24fecb1212b6f3e1bc497a5bd15``
   * - ``eci_slice_shift_slow.sdc``
     - 3,157
     - ``642338c741488955679779e6cf3e78d9d32f0ba4b11576c96ab78e6b7cd8775e``
   * - ``eci_slice_shift_typical.sdc``
     - 3,169
     - ``8dc026fe54eb9826129e5b998c2e68fd7cba8755204b12880b267f9ef178510b``
   * - ``eci_slice_shift_fast.sdc``
     - 3,155
     - ``b7206a19a1f7639d58b257f5deabbeb951d578fa0cc848cfb0504cd859f8e646``
   * - ``eci_func_slow.sdc``
     - 4,239
     - ``56b5bf295a603317c347fcb77d9a03287e62beb5a9eb20795663f95b8509abc3``
   * - ``eci_func_typical.sdc``
     - 4,253
     - ``035f2e09193ff1995632d2abf39561986605e9b18e48e7bdf66ebe9a23a8f944``
   * - ``eci_func_fast.sdc``
     - 4,237
     - ``5ebc6fc314fad0c0aa5c7a3d33fce59df4de5d41840b23b04f1bc5496bde48cd``
   * - ``eci_shift_slow.sdc``
     - 3,452
     - ``f22c51865b7a381e2a97f7df3275db33dfdb7e44cfe3d572873486b27cb65965``
   * - ``eci_shift_typical.sdc``
     - 3,466
     - ``402bc04a0944cfdd49a3acd6a00ba40889661fecb8bda6439e6a250a25e574b7``
   * - ``eci_shift_fast.sdc``
     - 3,450
     - ``0fcac036537bbc72618de9b8e90206421cb4c8897676bce14e8da60b22dd59be``

Open items
~~~~~~~~~~

* The ``tool:`` row ``check-port-timing`` stays: sign-off reads release
  1.3's grants at +331.6 ps where the project's port timing reads +285.0 ps.
* The top's wire fit moved between 19.9 and 31.3 ps over the trials of run
  33, so a small change to the top can take it over its limit.
* Crosstalk is analysed neither by the flow, now that the router's repair is
  ended at the top, nor by sign-off.
* Flat hold at FF keeps +4.2 ps.
* The slice keeps 1,112 hold cells on scan inputs, and setup repair buffers
  more than before (1,609 against 838 cells a slice).
* The slice's three surviving mutants, typical-only register-file timing and
  the flow's stages on the router's extraction are as in release 1.1.
* The next job is a metal-only ECO on this base, judged by sign-off's
  ``[frozen]`` table with ``base_layers`` kept.

Release 1.4
-----------

Release 1.4 is commit ``668fee1``, the delivered function of both grades.
It is release 1.3's
function with two faults mended, built again from synthesis at both levels of
both grades: ``GRADE=r14`` at 800 MHz on release 1.3's flow settings and
release 1.1's constraints, signed off on ``signoff/eci_slice_r14.toml`` and
``signoff/eci_r14.toml`` (the locked limits ``eci_slice`` and ``eci``), and
``GRADE=850`` on the grade's own settings, signed off on its configurations.
Outlines, pin names and edges, M9 supply pins, clocks, budgets and every
target are unchanged; the north and south pins moved along their edges. The sources are the frozen RTL and bench with the flag-mask
patches and ``eco/release_1.4_rtl.patch`` and ``eco/release_1.4_bench.patch``.

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A core reset of any allowed length clears the flag path. Each slice holds
  its verdict unit clear from the first cycle that it sees the reset until
  its clear state ends, so no flag request or broadcast from before the
  reset reaches the class table or a local table (:doc:`plan`, Resets). The
  readies keep their timing.
* Each bucket's headroom is loaded with its ``RATE`` or ``BURST`` write, and
  a delay sample carries its ``SHIFT`` through the update, so neither a
  bucket nor an average ever sees two settings at once (:doc:`plan`, Lane
  pipeline and Delay pipeline).
* The bench runs ``corerst``, ``pacing`` and ``delay`` test these three
  causes; they fail on release 1.3's sources and pass on release 1.4's
  (run 37).
* The top's long band nets take twice the spacing and the west block keeps
  two free sites beside each cell, for the wire fit (run 37).
* :doc:`interface` and :doc:`integration` give the readies after a core reset
  at the ports, the framing after a short reset and the bounds from an
  acknowledgment to the class that it sets.
* ``make signoff`` builds and signs off release 1.4 at both grades only; CI
  checks release 1.4's function, placement and placed netlist.

A metal-only ECO on release 1.3's spares was not used: the headroom alone
needs twelve clock gates and a shared subtractor, and the spares hold no
clock gate.

Rebuilding it
~~~~~~~~~~~~~

::

   git clone REPOSITORY eci && cd eci
   make signoff
   make GRADE=r14 handoff

Release run
~~~~~~~~~~~

The release was made from a fresh clone of 668fee1 beside the locked limits,
with an empty build folder (run 38). ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=10`` ran on 2026-12-23 from 03:16 to 04:55 (5,915 s) and exited
0. It rebuilt both levels of both grades byte for byte against their
checksums, ``--record`` changed no figure, and its last lines named the one
own check that failed, on its pending row:

.. code-block:: text

   SIGNOFF PASS eci_slice_r14: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_r14: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS eci_slice_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eci_850: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: check-margins-850 FAILED, pending
   signoff: 6 parts, 0 failed; 27 own checks, 1 failed

On that build ``signoff run --release`` passed on ``eci_slice_r14`` (29
checks) and ``eci_r14`` (30 checks), and ``make GRADE=r14 handoff`` wrote 38
files and their manifest into ``build/r14/handoff`` and its check passed.

.. list-table:: Release 1.4's DEF checksums (``eco/release_1.4_def.sha256`` and ``eco/grade_850_def.sha256``)
   :header-rows: 1

   * - Level
     - SHA-256 of the final DEF
   * - ``eci_slice``, 800 MHz
     - ``6c61d7223ddcda34027b4f06ce2967004c87f06f4c90bcd80f738b7970c8d75e``
   * - ``eci``, 800 MHz
     - ``9bcd896b399c80d746918f005962338c5fb7203ae2828e2d92bf8afc480b8be6``
   * - ``eci_slice``, 850 MHz
     - ``78336a1e2f857ed5d6e3ca2f16f353cdd2f2659ff80baf40f9ca853f44cbedc0``
   * - ``eci``, 850 MHz
     - ``20c2de111bc71d8e4822dbe492b8311a6a30bbc0a7c3f9c2dad21739d4fc3dd7``

Open items
~~~~~~~~~~

* ``check-margins-850``: the 850 MHz grade's slice reaches 87.0 ps on
  ``clk`` at its placement stage against a margin of 90 ps, so the grade is
  not signed off. Synthesis builds the lanes' delay-sample subtract as a
  ripple of full adders; three attempts met the margin only by going over the
  SLVT share or the utilization (run 37).
* The ``tool:`` row ``check-port-timing`` stays: sign-off reads the grants at
  +321.6 ps where the project's port timing reads +268.5 ps.
* The top's wire fit moved from 19.9 ps (release 1.3) to 83.2 ps with the
  same top netlist on release 1.4's slice views, and to 17.2 ps with the
  spacing and free sites; it stays sensitive to small changes.
* The slice's utilization is 52.45%, 0.05 points under its limit, and it keeps
  1,390 hold cells on scan inputs.
* The north and south pins of both levels moved along their edges from
  release 1.1's places (:doc:`integration`, Release 1.4); a pin plan from
  release 1.3's slice would restore them and was not made.
* The top's global-route check counts no overflow that the router reports
  without a layer (4 tracks at 800 MHz, 7 in the grade, all in the band).
* Crosstalk, typical-only register-file timing and the flow's stages on the
  router's extraction are as in release 1.3.
