Hand-off and releases
=====================

After release 1.5
-----------------

Release 1.5 missed loop 1's reach on both revisions. Run rel-11 tried the
placement change alone (commit ``86f6dca``) and was stopped after the
sign-off of ``rtxq``, which failed clk skew. Run rel-12 is a clean clone of
commit ``0de4fac``, which adds the routed repair's channel step, with an
empty build folder and default thread counts (8 through placement, 4
after). Loop 1's record is in runs/loops.rst (Loop 1's reach).

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - rel-11: build and sign-off of ``rtxq``
     - ``86f6dca``
     - ``make signoff``, stopped after the sign-off of ``rtxq``
     - Own targets 2 of 48 failing (clk skew 0.734 and 0.310 ns); loop 1
       +1.726 ns, reach 966 um. SIGNOFF FAIL on the record alone (29
       passed). ``rtxq48`` compared SAME with rel-10 through 5_2_route
   * - rel-12: build and sign-off of both revisions and of ``rtxq48``
     - ``0de4fac``
     - ``make signoff``
     - ``rtxq`` from the RTL to GDS in 73 min. Own targets 0 of 48
       failing on ``rtxq`` and on ``rtxq_eco``. SIGNOFF FAIL for ``rtxq``
       (29 passed) and ``rtxq_eco`` (30 passed) on their records
       alone. The revision added 195 cells and moved 2 (197 against 250).
       ``rtxq48``: SIGNOFF OPEN (28 passed; electrical and record open in
       ``signoff/pending``), own targets 1 of 58 failing (loop 1 clock cost
       0.138 ns). 2 h 44 min in all, with a CI run beside it for its first 17 min
   * - Record of ``rtxq``
     - ``0de4fac``, beside the ECO and ``rtxq48``'s sign-off
     - ``signoff run signoff/rtxq.toml --record --only
       bench,size,placement,routing,power,slack,constrained,exceptions``
     - SIGNOFF PARTIAL, 8 passed, figures written. 10 min
   * - Record of ``rtxq_eco``
     - ``0de4fac``, in a second clone on the same build folder, beside the
       sign-offs of ``rtxq_eco`` and ``rtxq48`` (figures of both committed in
       ``d4adbb0``)
     - ``signoff run signoff/rtxq_eco.toml --record --only ...`` (the same
       checks)
     - SIGNOFF PARTIAL, 8 passed, figures written. 12 min
   * - Hand-off, read-back and release bars
     - not run
     - ``make release``
     - not run yet

What the run decided:

- ``flow/compare_db.tcl``: ``rtxq``'s 5_2_route in rel-12 is SAME as in
  rel-11, and its 6_final SAME as that of run chan-1 (rel-11's 5_2_route
  with the channel step). ``rtxq48``'s databases from 3_place to 6_final
  are SAME as rel-10's, and its own target table is identical.
- The figures of ``rtxq`` that moved from rel-10 to rel-12 are listed in
  the README (Since release 1.5). Power rose by 1.36 mW, the same in
  rel-11, so the channel step is not its cause.
- ``rtxq48``'s verdict reads OPEN where rel-10's read FAIL, because its
  electrical miss has stood in ``signoff/pending`` since ``908047f``.

Release 1.5
-----------

Release 1.5 comes from run rel-10, a clean clone of commit ``2100259`` with
an empty build folder (a link to a new folder under ``/var/cache``) and
default thread counts (8 through placement, 4 after). It has the RTL of
release 1.4. Its flow returns each pin-edge cell that legalization pushed
out of its channel to the nearest free sites in it, after the last
legalization of the placement stage. At ``d82c2f0`` (release 1.4), CI's
floorplan check after placement failed on both cells for one such gate,
and rel-9's placement had the same miss, because ``make signoff`` does not
run that check. In rel-10 the step moved ``_46478_`` (``rtxq``) from
(1,079.52, 1,103.76) to (1,081.92, 1,096.20) um and ``_61023_``
(``rtxq48``) from (356.16, 982.80) to (359.04, 975.24) um, the same moves
as when it was applied to rel-9's placement alone, and the floorplan check
passed on both cells in CI at ``2100259``.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - rel-10: build and sign-off of both revisions and of ``rtxq48``
     - ``2100259``
     - ``make signoff``
     - ``rtxq`` from the RTL to GDS in 83 min. SIGNOFF PASS for ``rtxq``
       (30 checks) and ``rtxq_eco`` (31 checks), their records of rel-9
       still within 2%; own targets 1 of 48 failing on each (loop 1 reach
       1,796 um). The revision added 179 cells. ``rtxq48``: SIGNOFF FAIL
       on electrical (2 pins over the slew limit at slow), record open; own
       targets 1 of 58 failing (loop 1 clock cost 0.138 ns). 3 h 17 min in
       all, beside a CI run and a bench run of other seeds
   * - Record of ``rtxq``
     - ``2100259``, beside the flows of ``rtxq_eco`` and ``rtxq48``
     - ``signoff run signoff/rtxq.toml --record --only
       bench,size,placement,routing,power,slack,constrained,exceptions``
       (every check with a recorded figure)
     - SIGNOFF PARTIAL, 8 passed, figures written. 19 min
   * - Record of ``rtxq_eco``
     - ``2100259``, in a second clone on the same build folder, beside
       the sign-off of ``rtxq48`` (figures of both committed in ``908047f``)
     - ``signoff run signoff/rtxq_eco.toml --record --only ...`` (the same
       checks)
     - SIGNOFF PARTIAL, 8 passed, figures written. 15 min
   * - Hand-off, read-back and release bars
     - ``908047f``
     - ``make release``
     - Every view of both revisions and of ``rtxq48`` read back cleanly
       (11 sessions each); the three release bars side by side: SIGNOFF
       PASS with ``--release`` for ``rtxq`` (30 checks, 54 min after the
       command started) and ``rtxq_eco`` (31 checks, 67 min). ``rtxq48``'s
       release bars: SIGNOFF FAIL on electrical and its open record (28
       passed), so the command ended with an error. 67 min in all

What the run decided:

- ``flow/compare_db.tcl`` on the two ``3_place`` databases (run
  compare-10) finds one instance of ``rtxq`` changed, the returned gate,
  and three of ``rtxq48``, the returned gate and two gates that the
  mirroring step after it flipped. The stages after placement then differ
  in detail. Loop 1's worst path of ``rtxq`` is the same path with the
  same reach (1,796 um), and slack moved from +1.068 to +0.982 ns.
- ``rtxq48`` met the slew limit in rel-9 and misses it in rel-10 on one
  net. The ``sg13g2_buf_1`` ``wire22718``, which the second routed repair
  put after ``capture[341]``, drives ``place19899`` 296 um east and 287 um
  south of it, at 1.124 ns at its output against 0.75 ns. In rel-9 the
  first routed repair buffered this net with an ``sg13g2_buf_8`` beside the
  register; in rel-10 it left the net unbuffered. At ``3_place`` the net
  has the same loads within 2 um in both runs. The cause was not traced.
- The resets run at seeds 3, 4 and 12, which failed before on the APB
  reset in mid-traffic, was run again on this RTL with the testbench of
  release 1.4 (``+keep_going``). All three still fail there, the first
  check each time being a request-map bit set for a DTU with no good
  verdict in the testbench's record (seed 3: DTU 3081 at cycle 9,385).

Manifests of 1.5
~~~~~~~~~~~~~~~~

The ``manifest.txt`` files that ``make handoff`` wrote (``sha256sum``) in
rel-10's build, copied here unchanged.

``rtxq``:

.. code-block:: text

   488fb6024a203ed5afe2db9fda5f94cb91ee649e88452dbb79acae787bbcc110  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   e52619bfbbbd7247ab36851f286f20cbc3fb4a23a33b4b24818749aba9293853  rtxq.v
   8b666d4837b7d4c0e0f8c9fd84cbb7f84ea1706e382dc2e518538c9c5ffbcd99  rtxq_fast.lib
   2c98e9d1b97484fde7859a5cdfd45dc3a42bc871fe7f747ef59307bfcfd76972  rtxq_fast.spef
   0cceb9fa1f27e82447198a26f096ac1ce6f2e3af8f2bdcbd262ed331eac5539e  rtxq_func.sdc
   82f731260118b55e80ac7d7016ce1e8791427c445c76c83eed8a74804f7d231f  rtxq_shift.sdc
   cfd23e3b2b992c3d4048ab070283ff319284b499d6dc41a2d726e08e7243ef22  rtxq_slow.lib
   83f7cde815dda3f9705d0432b8d40633e547f408125d8bfa4c4afb6bd5b5b764  rtxq_slow.spef
   5d9f21ca8deebd3b04065ab5d7ddf60c8afa8bb3c91e853e4d31d13e75ae29b3  rtxq_typ.lib
   e2789c830825b565428db4c97c50abdc9c0e7e986d74a41e9ade1598bdf1679e  rtxq_typ.spef

``rtxq_eco``:

.. code-block:: text

   c7ffb18873456d61864a6f62cfe1f6c883ffb599dddd4760f01f4f1607a27dcd  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   8f36319c934243ed85110e271c8598974db666af003d600261e1bb6050b76c79  rtxq.v
   1c182c38f366e422226845f26f907ce04da2136de9ae1220bf104d94c3c37cfa  rtxq_fast.lib
   6f1a7566e29babba95c0936111355729fe3ece1ee4d3120786c140646940da7a  rtxq_fast.spef
   78ebb7903b7b69a66396fba1200ff9e40a88d202b71ee329be71cfb42d7d1d59  rtxq_func.sdc
   292eec4b2dcbb919d3381e906d43f78a04423853aaa2ced9590aab1c87efee83  rtxq_shift.sdc
   a4c504ba992e166ddddf72c2c2678e8b70dc7c015daa9e1916c12b364008ecdb  rtxq_slow.lib
   2f78b21f8b3e305fef51dd4a7b800d8d7899ddad223989944e213f3a30b20d4a  rtxq_slow.spef
   0d43d0096f0424ffc365d6c70d89f1f24c4f789db21b7219adbe4c9073aec8c1  rtxq_typ.lib
   96a7522f073aec8c02c97d973ada24246030a9557efc592b1f7cbcfb348c03e6  rtxq_typ.spef

``rtxq48`` (not released):

.. code-block:: text

   22626c49a6e87a99a8ae2db1ce476dc9f5f888108cb128337dbbdff12907d1ec  rtxq48.gds
   5532a00e9c902cbf0e9a8d0722ac1c39cb3fbb3d6f3dabfeca27568ccb210ee1  rtxq48.lef
   0dd07c0cf93e954182ba8cfb82e4a359d80cf8e7cc2909f5be85d9ad40c0db4c  rtxq48.v
   e03b31c2581af7e1cf4cd20ee503a1e55cb6c6eaea7216f500ef190a22f70b13  rtxq48_fast.lib
   234a3e897584c3e8f04d2d42bacbe7c57ef8a0d3782dad3feb13ec45ecee1be7  rtxq48_fast.spef
   bff5c0394145b5477cef1ed70b0db5659754dc8eabb9a98d1fc05269c7b257ee  rtxq48_func.sdc
   13b33a9100c7aa885815cb891d324b764c6cef9dcef2f2859fb578541a7ef595  rtxq48_shift.sdc
   90cde68e2e4676d19a3bfe68319e5425125ac48505dcea3116c1f71595b07a8e  rtxq48_slow.lib
   76675b224d62e3cc838375a842ee86feb58f7bb9027a9175f4261f77ef573362  rtxq48_slow.spef
   3f678587d1ccd9d73973f1c81fdd12062237a3fa28578511aebdaa8b2c359351  rtxq48_typ.lib
   270b507b1a5ab118b3a9b5a7152b466aaaa5d911a027fbf08c4ebb49f80d91ab  rtxq48_typ.spef

Release 1.4
-----------

Release 1.4 comes from run rel-9, a clean clone of commit ``8f00bc4`` with
an empty build folder (a link to a new folder under ``/var/cache``) and
default thread counts (8 through placement, 4 after). The testbench commit
``48ac733`` was pulled into the clone while ``rtxq`` was routed, before any
bench ran. No stage of ``rtxq``'s flow reads the testbench, and the
revision's patched sources were made after the pull.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - rel-9: build and sign-off of both revisions and of ``rtxq48``
     - ``8f00bc4``, testbench of ``48ac733``
     - ``make signoff``
     - ``rtxq`` from the RTL to GDS in 80 min. SIGNOFF FAIL for ``rtxq``
       (29 passed, record failed, since no pending row named it) and for
       ``rtxq_eco`` (30 passed, record failed); own targets 1 of 48 failing
       on each (loop 1 reach 1,796 um). The revision added 179 cells.
       ``rtxq48``: SIGNOFF FAIL on electrical alone because its pending row
       found nothing failing (0 pins over), record open; own targets 1 of
       58 failing (loop 1 clock cost 0.150 ns). 3 h 0 min in all
   * - Record of ``rtxq``
     - ``48ac733`` (figures committed in ``4fac77b``)
     - ``signoff run signoff/rtxq.toml --record --only
       bench,size,placement,routing,power,slack,constrained,exceptions``
       (every check with a recorded figure)
     - SIGNOFF PARTIAL, 8 passed, figures written. 18 min
   * - Record of ``rtxq_eco``
     - ``4fac77b`` (figures committed in ``d82c2f0``)
     - ``signoff run signoff/rtxq_eco.toml --record --only ...`` (the same
       checks)
     - SIGNOFF PARTIAL, 8 passed, figures written. 19 min
   * - Hand-off, read-back and release bars
     - ``d82c2f0``
     - ``make release``
     - Every view of both revisions and of ``rtxq48`` read back cleanly
       (11 sessions each); SIGNOFF PASS with ``--release`` for ``rtxq`` (30
       checks) and ``rtxq_eco`` (31 checks), 68 min from the start of the
       command to the second verdict. ``rtxq48``'s release bars: SIGNOFF
       FAIL on its open record alone (29 passed), so the command ended with
       an error. 1 h 41 min in all

What the run decided:

- The two mends of the APB reset (runs/apb_reset.rst) add 50 flip-flops on
  ``pclk`` and moved placement enough that loop 1's worst path of ``rtxq``
  now reaches 1,796 um (1,649 um in rel-8): from ``hdr_sid[1]`` through
  four placement buffers (339 um from the first to the second) to the
  comparator of a slot at x = 1,897 um, 300 um back west to the match
  reduction and 250 um on to the allocation logic. Slack is +1.068 ns, and
  the miss is of the reach alone. No ECO of the routed database was tried.
- The first routed repair's gated-branch step read 0.050 ns at slow after
  routing, under its start of 0.08 ns, and did not act; the final
  database reads 0.047 ns.
- ``rtxq48`` met loop 2's reach (1,407 um) and the slew limit on this
  placement; loop 1's clock cost still misses.
- CI at ``d82c2f0`` failed the floorplan check after placement on both
  cells: one gate that drives a macro input of a pair stood 2.4 um west of
  its channel (``_46478_`` of ``g_macro[2]`` and ``g_macro[3]`` in
  ``rtxq``). Release 1.5 mends the flow and replaces 1.4.

Manifests of 1.4
~~~~~~~~~~~~~~~~

The ``manifest.txt`` files that ``make handoff`` wrote (``sha256sum``) in
rel-9's build, copied here unchanged.

``rtxq``:

.. code-block:: text

   7f47eb5f574950c5741a633e937eefc1c9cf6ee685bb9cfc21f5ce96232fd172  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   30d6c5cee262204785e4678f65f58621fc5ffd5d6acc3ae504e44370c9dc2f24  rtxq.v
   33c108cdc3e06ef76cb884b613a2d863ecb81a0c0fc3b0e686cb0bed400b0b52  rtxq_fast.lib
   80080b668a1d7a99b6ea4bb3b50a902504d26bb3b942cccb96c7a309372052c3  rtxq_fast.spef
   30c79cf2c680d973c5beea2c834d5ea099bbe136761cd92b96c485a5c2a30bae  rtxq_func.sdc
   5156495eb77d761605deb70dabb7f8b72b78984ff9937d421fd482ec7a5d1568  rtxq_shift.sdc
   3ef553181b591ff2ca597b58f775bb233a885a143d8042d68c48469268d949f4  rtxq_slow.lib
   ca23302ba63baaf99c5e76d8999d664947f6e496313a9de2c8dfbad75d1e18a2  rtxq_slow.spef
   83b79407b24d1005b46bfa18373266ba64d2ab755ed90f0eeaf113a0f42d8bad  rtxq_typ.lib
   98d104c144c25065ae0e2e7bd2d62bdd879a041f99622480fe7c2e574bf48e3c  rtxq_typ.spef

``rtxq_eco``:

.. code-block:: text

   47c0bd0c93d0a77ee73482316c211b69e3d745120bad906164ae2253df345c17  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   7a2d48ede41f1c433e100fe6f15e2c95b14690c81b23a39aad2b3ae26c1b2404  rtxq.v
   555cd456a2fbf147133a39fe6e5a88102b268f7440740df32ff2d2ed3a03d28c  rtxq_fast.lib
   a4beb4514ef23fbae13a9ac64ace4eafd80ade432d011f10bd7c840bf931703b  rtxq_fast.spef
   320a58e707b6975b05b1fe884399edd58cae1da965ec912e8e895e5723f959dc  rtxq_func.sdc
   4147c6e8a527aa631651320355e8c56339cbebdadba37b1b267b50882e63ce90  rtxq_shift.sdc
   6f65c98b9f184387c2fd8aff3a53512c92891be1c95fa7a0ca392c9004d2e6bb  rtxq_slow.lib
   962b63be2245f17068fda63ec0f55cf0fe908fbed0574b5c5c2176c347da046c  rtxq_slow.spef
   f08ba4c9b27af795ba7bea6c105a7a05d71d6ce4726891c50b235708834935bb  rtxq_typ.lib
   33d6609a544e2689e06d3a6838ca53f504c21c1b53c21915c850dd0e004209ed  rtxq_typ.spef

``rtxq48`` (not released):

.. code-block:: text

   885d57ef650d090ab374ad62581e284349e44265fdede7564f25f2083eae2d4f  rtxq48.gds
   5532a00e9c902cbf0e9a8d0722ac1c39cb3fbb3d6f3dabfeca27568ccb210ee1  rtxq48.lef
   689ffa3edbcdc31ed5fbea29a28ca6eca83ccc96f767b9c921b33eab83ed2e13  rtxq48.v
   3d6457c3e87e2687b22bc1657ac2d6b571314148f4e655991366492ef2662292  rtxq48_fast.lib
   8f559d3786a50f920201b701cc092b1a0188934117f75dbfd915b67bac876feb  rtxq48_fast.spef
   022817fd2000812728111f4257be0f2876b13d51c8c094712ffba7687dc3d033  rtxq48_func.sdc
   378d27437d8aef6333fc415c5f440a14d60f74220dd2bd72908cf2f184816517  rtxq48_shift.sdc
   71b9f964e7233d170042cc5e9b5a0e84d7011a05811524cc3882a928d80db583  rtxq48_slow.lib
   a6f4d940b4bae3fdf0abb5eb29c3ec1625aad48507fac7ee7d8d6f59188760a5  rtxq48_slow.spef
   f03b259a1065782a86bfdcca7786d3ca5018608128025e40e77703bd6a635c0f  rtxq48_typ.lib
   232d3b7225f18d26a2fc5fd271063a9ab11c30a63ad81283e866af99d27f9d4d  rtxq48_typ.spef

Release 1.3
-----------

Release 1.3 comes from run rel-8. It continued the build of run rel-7,
which was started first.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - rel-7: build and sign-off of both revisions and of ``rtxq48``, in a
       clean clone with an empty build folder (a link to a new folder under
       ``/var/cache``), default thread counts (8 through placement, 4 after)
     - ``ce2ac12``
     - ``make signoff``
     - ``rtxq`` from the RTL to GDS in 74 min; SIGNOFF OPEN for ``rtxq``
       (29 passed, record open), but its own targets failed 1 of 48: free
       less gated register mean 0.125 ns at slow (limit 0.10 ns). The
       revision added 162 cells and met loop 2's reach (1,456 um, 1,703 um
       before the spare bank moved), failed its own targets on the same
       gap (0.121 ns) and sign-off on electrical (3 pins at 0.776 ns).
       ``rtxq48``: SIGNOFF OPEN (electrical, record), own targets 2 of 58
       failing. 2 h 46 min in all
   * - rel-8: ``rtxq`` and ``rtxq48`` folders of rel-7's build copied to a
       new build folder, with a clean clone of the fix of the gap; the fix
       of the revision's slew was pulled into the clone before its stage
       began
     - ``7263bb1``, then ``1eca604``
     - ``make signoff``
     - The content stamps redid ``rtxq`` and ``rtxq48`` from the first
       routed repair on, the revision from its ECO on, and every check.
       SIGNOFF OPEN for ``rtxq`` (29 passed, record open) with own targets
       0 of 48 failing; the revision: 184 cells added, SIGNOFF OPEN (30
       passed, record open), own targets 0 of 48 failing; ``rtxq48`` with
       the same figures as in rel-7 (the gap step left it alone).
       ``make`` ended with an error for ``rtxq48``'s own targets and
       sign-off. 1 h 54 min 33 s in all
   * - Record of ``rtxq``
     - ``1eca604`` (figures committed in ``f681954``)
     - ``signoff run signoff/rtxq.toml --record --only
       bench,size,placement,routing,power,slack,constrained,exceptions``
       (every check with a recorded figure)
     - Figures written; record failed only on its pending row, which was
       then removed. 10 min
   * - Record of ``rtxq_eco``
     - ``1eca604`` (figures committed in ``dc5e0b6``)
     - ``signoff run signoff/rtxq_eco.toml --record --only ...`` (the same
       checks)
     - Figures written; record failed only on its pending row, which was
       then removed. 8 min. The clone did not yet hold ``f681954``, so the
       file it wrote kept ``rtxq``'s old rows; only its ``rtxq_eco`` rows
       went into ``dc5e0b6``
   * - Hand-off, read-back and release bars
     - ``dc5e0b6``
     - ``make release``
     - Every view of both revisions and of ``rtxq48`` read back cleanly
       (11 sessions each); SIGNOFF PASS with ``--release`` for ``rtxq`` (30
       checks) and ``rtxq_eco`` (31 checks), within 45 min of the start of the
       command to the second verdict.
       ``rtxq48``'s release bars: SIGNOFF FAIL (electrical, record), so
       the command ended with an error (exit 2). 59 min in all

What each run decided:

- rel-7 showed that centring the spare bank on the retire and skip
  registers gives the revision's loop 2 a reach of 1,456 um (its worst path
  now starts at the taken wait register spare_sdfrbpq_1_5) with +1.820 ns.
  The gap between the free and gated means was present at 0.121 ns at slow
  on the detailed route before any repair (``check_targets.tcl`` run on
  rel-7's 5_2_route with its parasitics), against -0.030 ns at slow and
  -0.117 ns at fast on the placement's estimate at 4_cts, which points to
  the extracted wires of a tree balanced on the sum of both corners. The counters' 13 gates came 0.17 to
  0.20 ns before the free mean and the slot gates 0.13 to 0.15 ns.
- Run g7b put the table's sg13g2_buf_2 on 20 gates and read 0.081 ns after,
  since the element added about 0.07 ns on a gate's clock pin, not the
  0.14 ns of a port register; run g7 timed each element in place and read
  0.052 ns at slow and -0.008 ns at fast, and rel-8 read 0.050 and -0.008
  ns on the final database (skew at fast 0.188 to 0.226 ns).
- rel-7's revision: the ECO took spare_a21oi_1_25 beside the skip
  registers for a gate whose two loads went 160 to 190 um east. Its net
  stayed under the slew limit at the ECO repair and read 0.776 ns after the
  reroute; the ECO repair now strengthens the revision's nets from 85% of
  the limit, as the routed repair of ``rtxq`` does (rel-8: 16 nets, 184
  cells in all).

Changes in 1.3
~~~~~~~~~~~~~~

Release 1.3 mends four defects at the ports, each shown by a testbench case
that fails on the RTL of release 1.2, in the RTL of all three cells (commit
``a0e3928``, runs/port_defects.rst).

.. list-table::
   :header-rows: 1

   * - Defect
     - Mend
     - Check
   * - A DTU whose buffer reads were pending when the configuration was
       taken again was released a second time after resynchronization,
       since the reserved read retired nothing and ``HEAD`` stayed on it
     - The load that meets a read retires its DTU, so ``HEAD`` passes it at
       once
     - bench case in the ``sync`` run
   * - With ``BOUND.DELAY`` near 0xFFFF and a small ``TICK.DIV``, a missing
       head was never skipped on the 32-slot cell, since the
       one-slot-a-cycle check could miss the short time in which the
       modular age was at or above the bound
     - Each slot keeps the top bit of its age from its last check, and an
       age that has wrapped since counts as aged
     - bench case in the ``quiet`` run
   * - ``STATUS`` read ACTIVE 1 with CORE_RESET 1 after ``rst_n`` fell
     - The APB domain sees the core reset through one flip-flop
       (``reset_view``), ACTIVE is held at 0 while it does, and a STATUS
       read that ends in that time shows 0b10
     - bench case in the ``resets`` run
   * - The core reset reached APB registers as data in several flip-flops
       at one edge (the reset indicator's second stage, and the counter
       snapshot)
     - Only the reset view's first stage is cleared by ``rst_n``, and the
       snapshot has no reset
     - ``make reset-data`` (tests/reset_data), seen to fail on release
       1.2's RTL

*Receive queue interface* states the mended rules, with ten sentences made
exact where tests had to guess. The reference model has the mended expiry
rule. CI runs coverage on both cells and lock and mutants on ``rtxq48`` too.

The flow changed from placement on:

- The global route of the placed design offers Metal2 at 0.6 and Metal3 at
  0.4 (16 overflows at the codeword crossing on run dev-c with 0.65 and
  0.5), and the hold repair after the tree runs over a congested estimate.
- An early port register takes the delay element that fits, and the routed
  repairs of ``rtxq`` and of the revision strengthen nets from 85% of the
  slew limit, since the reroute and its antenna diodes load them further.
- The spare bank is centred on head control's retire and skip registers,
  which the late change gates. Centred on all of head control it put the
  wait register 450 um from the skip gates: the revision built on run dev-d
  reached 1,703 um along loop 2 (limit 1,700 um), and rel-7's, with the new
  bank, 1,456 um.
- The first routed repair delays the earliest gated branches of the
  register tree when the free registers' mean comes more than 0.08 ns after
  the gated ones' (step 11 of the tree in *Receive queue plan*). rel-7 read
  0.125 ns at slow on its final database; rel-8 reads 0.050 ns, with delay
  elements on 11 counter gates and 9 slot gates.

Figures of ``rtxq`` that moved from release 1.2 (rel-5) to 1.3 (rel-8):
worst setup +0.135 to +0.028 ns (now a path inside the decoder's key
equation), worst hold +0.032 to +0.039 ns, power 38.80 to 39.78 mW (clock
tree 14.39 to 15.02 mW), clk skew 0.462 and 0.182 ns to 0.447 and 0.226 ns,
gated against free mean 0.072 and 0.003 ns to 0.050 and -0.008 ns, hold
delay cells 38 to 31, loop 2 +2.709 to +2.181 ns (clock cost 0.091 to
0.012 ns), placed cells 39,404 to 39,620, IR drop 0.099% to 0.088%. No ECO
script or patch became unneeded with that layout.

Manifests of 1.3
~~~~~~~~~~~~~~~~

The ``manifest.txt`` files that ``make handoff`` wrote (``sha256sum``) in
rel-8's build, copied here unchanged.

``rtxq``:

.. code-block:: text

   c0ec55ad6094269d65e1489003ff207b5ce7334f551da2e76091c7f5842c394c  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   80dea85dd3722973c7337b3c468235e9c8ab7c643e428b47e80c16270ea9bff2  rtxq.v
   0ca507ffda4daea20be2ef2fcd17413ca5dc7e9d89d16934af46551740973d82  rtxq_fast.lib
   b0af1a6552a27a60d2aa966618f02443d02cf988982f33e56697e376c4542a78  rtxq_fast.spef
   0e3a44773b1f8cd760d45be527dd5d136f47785f8c80355eb66414c2e659e93c  rtxq_func.sdc
   ce648de7501364b46c9e48777f7eb12e28b48737f1191690b02aebe79c435974  rtxq_shift.sdc
   c9e261634f0e5a55d442cebd5519fc68aa0a412f0b7e43132894d18ba083685d  rtxq_slow.lib
   0d7ae082397b30adc3bb7a2f0bdeee7e8f0f13957b4f3a235d7208d9bbd08f53  rtxq_slow.spef
   26506e35e5c83fb704eacd52454833f1f6503455c7f9b2731721984efb8c870a  rtxq_typ.lib
   a0c6ea07236cc503126054cd2d75ac4bc770f3cd0db9383eb1438ca7a84e1946  rtxq_typ.spef

``rtxq_eco``:

.. code-block:: text

   e2664a027d9388e4aa4fbe3756628efed712cd65842adcc44521550a0096b7c8  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   9ab1f5879cefeed2540eef3a67b50a682708a0f6badcfec50ec795d80cb4d3fe  rtxq.v
   50aea4bcb08063d4afc1ac66e438fb51309edf0fcd538d96698246709562f8d3  rtxq_fast.lib
   d6e8ddaa1adf641647bdf0786fc711792a9a3d8a45fd2ee649c0318f6916b0ee  rtxq_fast.spef
   7aefadcb1a9ae53cccb475bf021c03531edc639b50d5da1bc640f5832397cee3  rtxq_func.sdc
   5fefe83542503682c3371c58eb14d7bbdee1258797f1a91b547bddf960aecc3c  rtxq_shift.sdc
   410154fd69504c9480605d3ad85b92f75ff04ea6b146ae1031c92c62af2a05a6  rtxq_slow.lib
   95ba8176f4e6fbdda45986186fd593021f5f5e54f589d126ccfbb816b0cb05d9  rtxq_slow.spef
   cf907480b24d25fc384e3c392a8a47da00b98132ef97bf4da43e603b152a19a3  rtxq_typ.lib
   618552452cfb8413284c32756ef20eedf0f55245557ea7af7e3ce7ffaf75a4a3  rtxq_typ.spef

Release 1.2
-----------

Release 1.2 comes from run rel-5, a clean clone of commit ``b55dee4`` with
an empty build folder (a link to a new folder under ``/var/cache``). Both
commands ran in the clone in one sequence, with the default thread counts
(8 through placement, 4 after).

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - Build and sign-off of both revisions
     - ``make signoff``
     - ``rtxq`` rebuilt from the RTL to GDS in 40 min, SIGNOFF PASS for
       ``rtxq`` (31 checks) and ``rtxq_eco`` (32 checks), every own script
       passing (scan shift, four-state check, own targets 0 of 48 failing
       on each revision, ECO count 155 of 250), 1 h 38 min 39 s in all
   * - Hand-off, read-back and release bars
     - ``make release``
     - Every view of both revisions read back cleanly, SIGNOFF PASS for
       ``rtxq`` (31) and ``rtxq_eco`` (32) with ``--release``, 20 min 39 s

``signoff lock`` passed in the working tree afterwards. Every database of
``rtxq`` from ``2_1_floorplan`` to ``6_final``, and of ``rtxq_eco`` from
``eco_1_patch`` to ``6_final``, compares SAME with run dev-b's
(``flow/compare_db.tcl``), and the sign-off reports of both revisions give
the same items as dev-b's, apart from their paths and the record check.
Against a hand-off written from dev-b's build, the netlists, the abstract,
the timing models and the SDC files are byte-identical, the GDS files have
the same layout (``strmcmp``), and the SPEF files differ only in their date
line.

Changes of 1.2 since 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree is balanced on its global route (*Receive queue plan*,
  Clocks, resets and modes, and runs/clock_tree.rst). The skew over
  the 4,427 register sinks of ``clk`` fell from 1.414 to 0.462 ns at slow and
  from 0.607 to 0.182 ns at fast, the gated registers' mean lies within
  0.072 ns (slow) and 0.003 ns (fast) of the free ones' instead of 0.684
  and 0.257 ns, and the hold delay cells fell from 587 to 38. The tree has
  246 more cells (96 of them delay cells) and 2,573 um2 more area, the
  block 6,392 um2 less standard-cell area. The clock tree's power went from
  14.32 to 14.39 mW and the block's from 38.77 to 38.80 mW.
- The builder's branch buffers that the legalizer had put in a pair's
  channel are moved to their loads. They had made the east logic up to
  0.5 ns late at fast.
- The route's estimate takes each corner's wire capacitance as extraction
  does, and the balancing weighs both corners alike.
- Every macro's clock offset is set at both corners against the registers
  that drive it (lowest 1.049 ns at slow and 0.426 ns at fast).
- The start registers of loop 1 are moved to leaves no later than the
  loop's end registers (loop 1 clock cost 0.044 ns, loop 2 0.091 ns).
- Setup repair after the tree is left to the global-route stage, port
  register balancing moves into the clock stage, and port registers no
  longer take the clock leaves kept free for the late change.
- The own target check judges the clock skew, the gated-to-free gap and the
  hold delay cells, and ``make clock-parts`` reads a stage on its global
  route and gives the clock cells, their area and, after sign-off, their
  power.
- The ECO stage shares its legalization and antenna rounds with the repair
  stages in ``flow/scripts/reroute.tcl``. It takes, for each new flip-flop,
  the spare clocked nearest the mean of loop 2's registers, and leaves every
  clock cell in place. The revision adds 155 cells (158 in 1.1), and its
  loop 1 reads +1.259 ns with a clock cost of 0.050 ns, loop 2 +1.380 ns
  with none.
- Figures of ``rtxq`` that moved: worst setup +0.152 to +0.135 ns, worst hold
  +0.042 to +0.032 ns, port skew 0.323 to 0.120 ns, loop 1 +1.402 to +1.328
  ns, loop 2 +2.175 to +2.709 ns and its clock cost 0.090 to 0.091 ns, IR
  drop 0.149% to 0.099% on ``VDD``, placed cells 39,726 to 39,404.

Manifests of 1.2
~~~~~~~~~~~~~~~~

``rtxq``:

.. code-block:: text

   6b76a96cb0350e3a856cf750c388b4b7342c5734e705870a817183affc60530f  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   b7db795452c0a6e62735d9e7acbeb2dbc4976f9bd6d60d4591c07cebcafa6350  rtxq.v
   afc1dda91e193232289d6f0be7390f8e9a655a5e53ddb182a175fe6527f3b8ca  rtxq_fast.lib
   3880231620ae72ab85f341bfc8898059e98d1622d0f35f4a72add82dddbdd9dc  rtxq_fast.spef
   a16e41d5f894268c745f178b5084066ab0f827bdac3d9a29b4cea159ef5f9188  rtxq_func.sdc
   9de2222031932afca6d249c3616e21c296d9c8d7693770969e117033c7db13cb  rtxq_shift.sdc
   6ed8ab32d53cf332395fa56cf39634fcb4a784b9f81d7feafdd123bca3f16d6f  rtxq_slow.lib
   937c9a7d25a40a20ce577325e8d573acc15853e87112a02524d776a62c576bcd  rtxq_slow.spef
   cbf3228cc864f81df06ed82183e34d7fd157683f7574b7bcf9fa5138366f3bbc  rtxq_typ.lib
   4c338d4c53412c570663806b62d7c51a9033aa45931c0124ba1027e712816819  rtxq_typ.spef

``rtxq_eco``:

.. code-block:: text

   ac4aba3d52691d8b0c3807c30f4f870f51b099c602fe00714a71ebe929e64ceb  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   a8fa3dca29fbab641b2c213b3801b9f963909c1614c005fd5d0dae25a9dc4643  rtxq.v
   78468bd88fe483d628b58135c3818a1d9f123c3b7c91b48613e4023e4a39b7ec  rtxq_fast.lib
   f3a978ce86c456a8d6bcc526c30bc84998a94f1401681b7d43765c172ee0461f  rtxq_fast.spef
   e0ebf892abae02a8fbd640a7b71db138d558d1a53fc640ba47e3baa6c011d456  rtxq_func.sdc
   9b2f4127acfa7bb4bdbe603547f53118215e755db38780634710546058cf56fb  rtxq_shift.sdc
   c610c3b3e561575b43890167fd5ee20fa167521fada085060c0573ae91f29c80  rtxq_slow.lib
   7ed6604b7a47e690738a58ba012d6d0748a6a9ba7dbcf6f60899f06d5e6f3b44  rtxq_slow.spef
   f880c94f4653df430589f0577e979cf194c841d999eb4000532c3c934abeede8  rtxq_typ.lib
   82c7ff370663905f3f3ac11c86fe5440bacbecc001ca9dca36f083d7bdab61b0  rtxq_typ.spef

Release 1.1
-----------

Release 1.1 comes from run rel-2, a clean clone of commit ``0615130`` with
an empty build folder (a link to a new folder under ``/var/cache``). Both
commands ran in the clone in one sequence, with the default thread counts
(8 through placement, 4 after).

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Result
   * - Build and sign-off of both revisions
     - ``make signoff``
     - ``rtxq`` rebuilt from the RTL to GDS in 51 min, SIGNOFF PASS for
       ``rtxq`` (31 checks) and ``rtxq_eco`` (32 checks), every own script
       passing, 2 h 3 min in all
   * - Hand-off, read-back and release bars
     - ``make release``
     - Every view of both revisions read back cleanly (11 sessions each),
       SIGNOFF PASS for ``rtxq`` (31) and ``rtxq_eco`` (32) with
       ``--release``, 27 min 31 s

The final databases of ``rtxq`` and ``rtxq_eco`` compare SAME with rel-1's
(``flow/compare_db.tcl``), at every stage from the floorplan on, and so do
the ECO's patch, route and repair databases. The netlists and the abstract
are byte-identical to release 1.0's, and the GDS files have the same
geometry (KLayout's layout comparison). The SPEF files differ only in their
date line. The timing models differ from release 1.0's by the two supply
pin groups that are now taken out, and the SDC files by the two supply
loads, as intended.

Read-back of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The read-back of ``make handoff`` (``flow/read_back.tcl``) was run on a copy
of release 1.0's hand-off of ``rtxq``. It failed in 9 of 11 sessions, on
both faults that release 1.1 corrects:

.. code-block:: text

   FAIL rtxq/rtxq_slow.lib: input VSS is a GROUND pin in rtxq.lef
   FAIL rtxq/rtxq_slow.lib: input VDD is a POWER pin in rtxq.lef
   read-back of rtxq/rtxq_slow.lib failed with 2 faults
   FAIL rtxq/rtxq_func.sdc line 473 (set_load -pin_load 0.010000 [get_ports {VSS}]): [WARNING STA-0366] port 'VSS' not found.
   FAIL rtxq/rtxq_func.sdc line 474 (set_load -pin_load 0.010000 [get_ports {VDD}]): [WARNING STA-0366] port 'VDD' not found.
   read-back of rtxq/rtxq_func.sdc at slow failed with 2 faults

The abstract and the netlist read cleanly. Damaged copies were also
rejected: a cell name that no library has in the netlist (STA-0198), a
renamed net in a SPEF (STA-1650, and a driver left without parasitics), an
unknown SDC option (STA-0562), and a deleted output delay (an unconstrained
endpoint in ``check_setup``).

Manifests of 1.1
~~~~~~~~~~~~~~~~

``rtxq``:

.. code-block:: text

   c61060ef27cb0ed1f81b4d532ae29dd6a814417b61180ebedf576faac4476ee5  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   338618d452dd126a2e00142c1b1b934941877f468a9b90402b59a7dd7aee3d29  rtxq.v
   eda8a5c009bdf94bf137a3de67ab7233862521b3525d55ff976ca979182d5236  rtxq_fast.lib
   e0270282e72942244d2499d802fc593d7e44815d5ddeea9c16f08248cf2984b0  rtxq_fast.spef
   d7fafbfadea1ce69e83551e8f4f7d4d493b1b1e8c598d524cc9cda6a4f23b7ff  rtxq_func.sdc
   ce4af2340d0dee7af2adab62f5f7c0c5f157a956c4573ae1da496d1eab9b1d6d  rtxq_shift.sdc
   9a11eec5508dc028fa2019ba4f953f3a83bb7113e629b9919f34bd997b012c88  rtxq_slow.lib
   29dd3ea709e97cde151d180b090c2ad45eb5a01e657f3cbe029d4bf20a5c5c7b  rtxq_slow.spef
   0d7697cdbc4b2622f18177a00f6f57d2d8cc985e8ce5a9870b92052a73989db7  rtxq_typ.lib
   30a701cc0a09f0020a658c8a20587bd32146490e7a6e962f3dfa46aabb72a9e3  rtxq_typ.spef

``rtxq_eco``:

.. code-block:: text

   80cd5ddecc5dc3b30d8abaaac65e6b08ae50f2df6396e156173d73896df98156  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   386bdf60eff4ff820cbf504ed032da838292e2847daa49bd6806d71df0374d84  rtxq.v
   8bf342124a877e23d5da85be13c7eee5dccd472ca3b58f9f67f0520ae5920d81  rtxq_fast.lib
   c7acb53a9a7e1d140db13da454838539a1c4f37b8265c2c463a9f012d3168a98  rtxq_fast.spef
   34838252a961b153f804bfb4c6c52478edae2981d64d7ba614b5655409d83c1d  rtxq_func.sdc
   0be0afb496c6287c69ff9786c50521be63f16cf359c4df02388a8653d9667252  rtxq_shift.sdc
   babed8e6baa0418fb91aab985cfec262938956c87548ddd703e5dc6929b25cef  rtxq_slow.lib
   370db52c5e9cf833ee71162a4aed4db59f97fba2ddbc293639db7b0dff647979  rtxq_slow.spef
   55a0473135f3b58170e7582da622f20b1b08248ff27da3e204cde6c31c65bb18  rtxq_typ.lib
   f418da25cf5c4b3b1de8086fc91142e0a1061e2c966ceb6a9bcfdc9e73de5f33  rtxq_typ.spef

Release bars of 1.1
~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   == release bars of rtxq
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtxq: 31 passed; not applicable: frozen, rebuilt, levels
   == release bars of rtxq_eco
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtxq_eco: 32 passed; not applicable: rebuilt, levels

Release 1.0
-----------

Runs
~~~~

Release 1.0 comes from run rel-1, a clean clone of the project with an empty
build folder (a link to a new folder under ``/var/cache``).

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - Build and sign-off of both revisions
     - ``773c103``
     - ``make signoff``
     - ``rtxq``: SIGNOFF PASS, 31 checks, own scripts pass, 2 h 22 min in
       all. The ECO of that commit failed its own loop targets (4 of 45)
   * - New ECO of the revision
     - ``301708d``
     - ``make eco-final eco-views``
     - ECO, extraction, repair, final database and views redone; ``rtxq``
       untouched
   * - Record of the revision
     - ``301708d``
     - ``signoff run signoff/rtxq_eco.toml --record``
     - SIGNOFF PASS, 31 checks
   * - Sign-off of both revisions again
     - ``fc20c13``
     - ``make -j2 signoff-rtxq signoff-eco``
     - No stage redone. SIGNOFF PASS for ``rtxq`` (31) and ``rtxq_eco`` (32),
       every own script passing, 25 min 44 s
   * - Hand-off and release bars
     - ``fc20c13``
     - ``make release``
     - SIGNOFF PASS for ``rtxq`` (31) and ``rtxq_eco`` (32) with
       ``--release``, 24 min 57 s

Hand-off
~~~~~~~~

``make release`` first ran ``make handoff``, which copied each revision's
GDS, LEF abstract, netlist, timing models and parasitics at the slow,
typical and fast corners, and the plain SDC of both modes into
``build/handoff/rtxq`` and ``build/handoff/rtxq_eco``. Each timing model was
written in a session with one corner loaded. The manifests below are the
``manifest.txt`` files that the target wrote (``sha256sum``), copied here
unchanged. ``rtxq``'s netlist, abstract, timing models and SDC files have the same
checksums as route-3i's. Its GDS and parasitics files do not (their
contents were not compared further), and sign-off measured the same slack,
hold and power on both.

``rtxq``:

.. code-block:: text

   96133b840422587cefa683f8ea0db0bd54bebfedea6539e5fdcefb733ebf1b88  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   338618d452dd126a2e00142c1b1b934941877f468a9b90402b59a7dd7aee3d29  rtxq.v
   b7d4b9c5927f3f73dfe07c8ed51827fe972ca5063fe4ac6e5eca67104374ee3d  rtxq_fast.lib
   1ec2a8109c7728947d30bef29c25d5bb042038046e28ec9e5aea075a0ace471a  rtxq_fast.spef
   64f6a7ac03cc53730e51325d19e2abe66f14d58c38c7255017f1074d7426288e  rtxq_func.sdc
   8ca541ca8d40658bf230dbdd72f1760beedadf4a69ad5cc0205dbdc259122d6b  rtxq_shift.sdc
   d4806eac3fedc5f8e86e43c477a8e0d53417fe015545ef785135a4ce368a33f2  rtxq_slow.lib
   3077f00daca0a6c8248440d3d66323684d745fef6a2da8197fbf3b92da91c55a  rtxq_slow.spef
   81ab9f5e9236c3693150d0617f582451a72d27190689b0f73f9bf8284aa57edc  rtxq_typ.lib
   86f23b77df4427e9adc2453a71b16a3052957bd8d1eac35b422ed8b277aeb915  rtxq_typ.spef

``rtxq_eco``:

.. code-block:: text

   67d828d79dfe0c6e82f6a48115979585ee8e241900a440bece60959a9f8123e4  rtxq.gds
   981aceb220bb0ea83592547b7f25d56eb49c33e06c6d1f4a62d43d2f01d6cfd4  rtxq.lef
   386bdf60eff4ff820cbf504ed032da838292e2847daa49bd6806d71df0374d84  rtxq.v
   919713897d1d678d4bc37b7ee856a80251ac6e7bb23bc6d908d65df8efe69c59  rtxq_fast.lib
   5bbadf36b571de64c2ca6bb9bb6173f0b7638ef7d8fd621f7b99adef7ea0b3df  rtxq_fast.spef
   91baa4b9156798fa231eb92a948d647dc425041c2a0962e7deccd1049e02960e  rtxq_func.sdc
   6a13dd85aec4f4972f362a6f3b4f697dc6d7e6c1b39fe1f59ce4924b71ca0801  rtxq_shift.sdc
   d2669e0c9007fa75762e5f87a9d1208cfcdf29aa1edfd7b85ffdfb5d8e331bb8  rtxq_slow.lib
   7b4fcac2fc145b75e7624c00d7ef13d7d37ef1d183861aec4dc923e76d770549  rtxq_slow.spef
   a1f1dc28326a537dc3661b377c485bf17e4aa132e96d69e30c1fef4af2f9d8f0  rtxq_typ.lib
   ba7bbbfcbdbfe9f504ad4c53e284790e8645d79ab60667e9b096d6f2e1cc564e  rtxq_typ.spef

Release bars
~~~~~~~~~~~~

``make release`` then ran ``signoff run signoff/rtxq.toml --release
-D build=build/rtxq`` and ``signoff run signoff/rtxq_eco.toml --release
-D build=build/rtxq_eco -D base=build/rtxq``:

.. code-block:: text

   == release bars of rtxq
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtxq: 31 passed; not applicable: frozen, rebuilt, levels
   == release bars of rtxq_eco
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rtxq_eco: 32 passed; not applicable: rebuilt, levels

The release bars pass for both revisions, the own scripts of both pass, and
``signoff/pending`` is empty, so release 1.0 carries both revisions signed
off.
