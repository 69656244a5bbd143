rel9: the whole design rebuilt on a new machine
===============================================

Commit ``dc1f8bf``, a clean clone with ``build/`` a link to an empty folder,
``make signoff THREADS=8 RUN_ID=rel9``, on a machine that replaced the one of
``rel7``, with the same tools (the sign-off command 1.6d). It ran 2,577 s and
passed 15 of its 17 steps, as ``rel7`` did.

Both final DEFs equal those of ``rel7`` byte for byte (SHA-256
``bf9d46c3bcff`` for the partition, ``9b95963cf260`` for the top), and every
figure of both sign-off runs and of the flat timing equals that of
``rel7``: the committed files rebuild the release's layouts on another
machine. The two failed steps are those of ``rel7``: the top's sign-off,
SIGNOFF OPEN on its mutants alone (25 of 30, bar 26), and the partition's
hand-off read-back (5.5 ps against the bar of 3 ps).

.. code-block:: text

   SIGNOFF PASS beam_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 866 s
   SIGNOFF OPEN rossano_bf (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults

The lock check was not applicable, because the clone had no lock beside it
to compare with; ``signoff lock`` in the working checkout gave LOCK PASS.
