boucle_mme_signoff_8: release 1.0's top again, with the lock holding the released RTL and bench
==============================================================================================

Release 1.1 keeps release 1.0's top configuration, ``signoff/boucle_mme.toml``.
The lock now holds the RTL and the bench sources as released at 008ef98, so
the whole sign-off of release 1.0's top ran again with ``--release`` in the
project's checkout (8 jobs, 41 minutes), on the top that ``make`` rebuilt
this session. Its final DEF is byte for byte the one of the clean clone of
``release_1_1``, and the tile's run is ``mme_tile``'s of this session on the
same GDS. ::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS boucle_mme: 31 passed; not applicable: frozen, antenna, faults

The lock check reads 0 of 25 locked files missing or changed, and the
configuration includes the locked limits. Setup at SS is +6.0 ps, hold at FF
+5.2 ps, IR 1.73 %, 0 DRC markers judged and 39,127 placed cells, as in
``release_1``. The DRC deck ran on its drawn windows, as there.
