Release 1.0
===========

Release 1.0 of the unit ``eci`` is commit ``b3ea555``. It holds the frozen
RTL of f05fffe, the flow that builds both levels, the eight slices
``eci_slice`` in one row and the top ``eci``, and the hand-off views of both
levels as ``make handoff`` gathers them from that build.

Rebuilding it
-------------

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
--------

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
--------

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
----------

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
