Partition inputs behind the pending-entry decision
==================================================

The first RTL of ``keymatch_way`` loaded the fingerprint bank's input registers straight from the
partition's ports, as the architecture drew it. Timing synthesis of the partition with
``constraints/keymatch_way.bist.sdc`` (input delay 384 ps of 640) and no wire load gave:

::

    lk_bucket -> u_fingerprint bank address     -234.7 ps
    up_valid  -> u_fingerprint entry state      -164.9 ps
    up_op     -> u_fingerprint entry state      -151.6 ps
    lk_valid  -> u_fingerprint bank data         -43.2 ps
    worst / total negative slack                -234.7 / -13,482 ps

The path is the pending-entry compare of the incoming bucket against both entries, the
accept/refuse decision and the write-back choice, 11 to 14 gates, after a port buffer. The
partition owns only 256 ps of the period at its inputs, so no sizing closes it.

Fix: every partition input now goes straight into a plain register, and the fingerprint bank's
input registers load one edge later from those registers. The key follows its control by one
cycle, so the key pipeline keeps its depth and only 37 control bits were added per way. The
latency rises from 14 to 15 cycles (limit 16), and the top gained one 512-bit key bank.

=====================================  ==========  =========
Path                                   Before      After
=====================================  ==========  =========
worst input port path                  -234.7      +116.8
fingerprint read to write data         +67.7       +17.9
fingerprint read to stage 0 enable     +88.5       +14.1
worst path of the partition            -234.7      -0.15
=====================================  ==========  =========

The figures after the change come from the same synthesis timing, which trims every path until
its own wire estimate just meets, so the SRAM paths' smaller slack is not a longer path. Placed
timing of the changed RTL is in ``way_channels.rst``.
