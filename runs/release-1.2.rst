Run release-1.2: release of revision 1
======================================

Release 1.2 is commit ``3b22b88``. It carries revision 1 of the block, ECO 1
on the routed layout of release 1.1, with the layout and figures of run
signoff-8. It was released from a clean clone of the commit with an empty
``build/`` folder, with two commands in turn from the clone's root.

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Verdict
   * - ``make signoff``
     - 191 min (11,440 s)
     - SIGNOFF PASS for ``clu`` (29 checks passed, 5 not applicable) and for
       ``clu_eco1`` (30 passed, 4 not applicable), and the project's scripts
       passed on both final layouts
   * - ``signoff run signoff/clu_eco1.toml --release --out build/signoff/release``
     - 81 min (4,863 s)
     - SIGNOFF PASS with the release bars: 30 checks passed, 4 not applicable,
       every recorded figure within its bound

``make signoff`` rebuilt release 1.1 from the RTL to GDS and its views,
ran the project's scripts on its final layout and signed it off with
``signoff/clu.toml``, which ended 101 minutes after the start. The timing
audit of that sign-off ended 88 minutes after the sign-off started, within
its 120-minute time-out. CI's test command ran on another clone during the
first 30 minutes of ``make signoff``. ``make
eco1`` then checked the rebuilt base DEF against release 1.1's checksum::

  eco1: the rebuilt base DEF is release 1.1's, SHA-256 5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43

and ran the ECO (18 s), the final stage and the views. The project's scripts
on ECO 1's layout followed (scan shift through all 16 chains, the four-state
reset check on the patched RTL, the floorplan, scan and leaf-order check,
equivalence with the patched RTL, the wrap-around link, the view check and
the closure report, with the paths through the new gates), and then the
sign-off with ``signoff/clu_eco1.toml``, whose record check compared its 17
figures with run signoff-8 and passed.

Both final DEFs of the clone are byte for byte those of the working runs:
release 1.1's that of run signoff-7, and ECO 1's that of run signoff-8. Their
checksums, for comparing a later rebuild:

.. list-table::
   :header-rows: 1

   * - Level
     - Build path
     - SHA-256
     - MD5
   * - Release 1.1 (base)
     - ``build/clu/final/clu.def``
     - ``5af23f47836bb6ca385499b1fbc186dc72603979a4f5a51cb283efc4db862d43``
     - ``5db8ef4fd461b3c8ae60831c97c772bb``
   * - Revision 1 (ECO 1)
     - ``build/clu_eco1/final/clu.def``
     - ``65965189792e75c98248d8c3d7a5ca1f0ba278041ee482d4b81e047ebb828329``
     - ``7e44f88ca750c0f6a23b242505138ea4``

To rebuild release 1.2, clone the repository, run ``git checkout 3b22b88``
and then ``make signoff``, with ``build/`` empty. Releases 1.1 (``8c522e2``)
and 1.0 (``57c6f1d``) rebuild the same way from their own commits.

Report lines
------------

From ``make signoff`` in the clone:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco1: the rebuilt base DEF is release 1.1's, SHA-256 5af23f47...
   scan: 16 chains passed, 0 failed, 0 chain list errors, 4 s
   XCHECK PASS
   equivalence: exit 0 (0 equal, 1 not equal, 2 no answer, 3 to 5 refused or not run)
   wrap: PASS
   PASS  frozen       6 of 6 items passed, 621 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

From the release run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 810 s
   PASS  exceptions   3 of 3 items passed, 4831 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS clu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The timing audit of the release run ended 81 minutes after it started, with
nothing else on the machine, and that of ``make signoff``'s ECO 1 sign-off
after 82 minutes; its time-out is 120 minutes.
