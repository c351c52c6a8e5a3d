Hand-off and release 1.0
========================

Runs
----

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
--------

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
------------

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
