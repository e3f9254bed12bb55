Run 07: relay chains taken out after global placement
=====================================================

Run 07 was meant to take out only the buffers of the relay chains after global placement, so
that slew repair could space new repeaters along them. The names were handed to
``remove_buffers``, which took out every buffer in the design instead.

What the tools said
-------------------

::

    relay buffers taken out: 5401
    [INFO RSZ-0026] Removed 116571 buffers.
    [INFO RSZ-0027] Inserted 884 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 2662 BUFx2_ASAP7_75t_L output buffers.
    [INFO RSZ-0038] Inserted 6927 buffers in 3862 nets.
    final | 116571 | 1620 | 1 | 0 | 0 | +0.0% | -33.626 | -8035.8 | -1475.9 | 119 | rly_ret_out[31]
    Design area 38267 um^2 54% utilization.

The report stage gave WNS -37.6 ps, TNS -2.2 ns, hold -2.1 ps at the fast corner, 95,111
cells and 54.2% utilization, but 1,748 pins over the slew limit.

Diagnosis
---------

- With every buffer of global placement gone, one slew repair after the placement needed far
  fewer buffers, and the relays with logic on them (``ret_*`` to ``rly_ret_out``) came out at
  -29 ps against -66 ps in run 06.
- The 772 pure feedthroughs (``rly_iss``, ``rly_rep``, ``rly_st`` and the two ready relays)
  were left as bare nets from port to port, which neither ``buffer_ports`` nor slew repair
  touches: their pins reached 773 ps of slew.

Fix
---

Global placement is followed by a plain ``remove_buffers``, and one buffer is put midway on each
net that joins two ports, before the ports are buffered and the slew repair runs.
