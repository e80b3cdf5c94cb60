==========================================
P7: Detailed Route of P6 with jemalloc
==========================================

P7 is the detailed route of the P6 database after global routing (frozen
RTL c81729b, flow of commit 79deec3 up to global routing), which had run out
of memory in P6. Only the memory allocator of the router changed.

Cause
=====

In P6 the router's resident memory rose in steps and never fell, at 8
threads and at 4 alike (18.8 GB at 10% of the first pass, 34.2 GB at 20%,
49.0 GB when the kernel stopped it). Four short trials on the same database
separated the causes:

====================================== ============ ============ =============
Trial (8 threads unless noted)         At 10%       At 20%       Outcome
====================================== ============ ============ =============
P6, C library allocator                18.8 GB      34.2 GB      stopped at
                                                                 49.0 GB
Same, 4 threads                        18.1 GB      not reached  stopped
Same, without ``-output_maze``         17.4 GB      32.8 GB      stopped
Nets west of x = 92.7 um only          10.1 GB      9.1 GB       13.4 GB peak
                                                                 in pass 0
jemalloc (``LD_PRELOAD``)              16.7 GB      not reached  stopped at
                                                                 21 GB on
                                                                 purpose
====================================== ============ ============ =============

At 20% of the first pass, 27.7 GB of the 33.7 GB resident lay in 408
anonymous mappings of over 10 MB, and 5.9 GB in the main heap. The router
holds the results of a whole batch of workers until the batch ends, and the
C library kept the freed batches in its per-thread arenas. With jemalloc the
memory is given back after each batch: it rises for about five minutes and
falls to 7 to 9 GB.

A split route was also tried, in which the nets whose pins lie west of a cut
were routed first and the others were held back by disconnecting their pins.
The first part routed, but the second stopped with DRT-1231 (a pin without
an access point) on pins of nets that the first part had routed, so it was
dropped.

Fix
===

``make route`` and ``make eco`` run ORFS with ``LD_PRELOAD`` set to the
Debian package libjemalloc2, and stop when the library is missing.
