First placement of the top level
================================

The top was placed at full size with the partition's abstract from its placed database
(187.92 x 132.30 um at the time), ``constraints/keymatch.bist.sdc`` and 4 threads. Placed timing at
SS missed by far more than the 32 ps allowed:

::

    way[*].mt_ready        -> u_ingress ready capture       -143.6 ps
    u_ingress key          -> u_hash partial sums           -128 ps, 96 endpoints
    key_len, key_tag ports -> u_bist_collect window         -119 ps, 3 endpoints
    partition scan_out     -> top scan_out ports            -113.5 ps, 29 endpoints
    scan_in ports          -> partitions                     -77 ps
    WNS / TNS                                               -143.6 / -12,829 ps

Diagnosis, path by path:

* ``mt_ready`` of ways 3 and 7 crosses the die to the ingress in one cycle. Repeated wire costs
  about 71 ps per 100 um at SS, so the level needs a register stage on its way. It is a status
  level, so a stage only delays ``key_ready`` by a cycle.
* The hasher was placed 270 to 310 um from the key pins, pulled toward the broadcast bank, so the
  first CRC half pays the wire on top of its XOR tree.
* The BIST-start decode goes from the key port into the window register in the collector, which
  was placed in the middle of the spine.
* The scan ports took the key and result budgets (290 and 255 ps outside) in func and bist, where
  they carry nothing. The constraints now give them no outside delay in those modes, and the 2 ns
  shift budget stays.

The router's own repair options (spend area on failing paths, close the reachable ends) took the
trial route's TNS from -13,508 to -1,772 ps at the same WNS, so they are now in the flow's
settings hook. The RTL changes for the first three paths follow in the next top-level run.

Second placement
----------------

With the retimed top (key mask behind the key-in register, eight CRC partial sums, key broadcast
on edge 4), the narrowed partition's abstract and the scan port constraints, one path was left:

::

    way[3].u_part/mt_ready -> u_ingress.ready_capture   -102.4 ps (the only failing endpoint)

It is the first path above. A return register for the ways' ready levels, outside the ingress's
placement band so that the placer can put it halfway, fixed it:

=================  ===========  ===========  ============
Figure             First run    Retimed top  Ready return
=================  ===========  ===========  ============
setup WNS (ps)     -143.6       -102.4       +16.1
setup TNS (ps)     -12,829      -102.4       0
hold WNS (ps)      +27          +27.8        +34.8
=================  ===========  ===========  ============
