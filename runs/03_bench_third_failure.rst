Bench: third-failure deadlock
=============================

``signoff run signoff/fagnano.toml --only design,bench`` at commit 55dc419 (four ways), run ``+test=third_failure``::

    with links 0 and 1 failed and 511 of their lines queued, link2_up falls and link2_active never falls:
    link 3 empties its tracker but only one queued line is reissued in 12000 cycles, QUEUE_STATUS stays 0x1ff

Cause: the table was rewritten only when a failing link's drain ended. Queued lines of links 0 and 1 whose bucket
had been moved to link 2 now named a failing link, so the queue head waited, the queue never emptied, and link 2's
walker never got room. Fix (commit acb2b9f): a failing link's buckets are rewritten to their alternates in the
cycle it is marked failing, still held by their failure holds. After the fix the run passed at four ways (third
drain 997 cycles, waiting for room) and at two ways (78 cycles).

A later probe of the same area with link 1 degrading one cycle before link 3 fails showed a move that waited for
an acknowledge from the failing link for ever; it was fixed in the same commit, and the bench's ``degrade`` run now
has that case.
