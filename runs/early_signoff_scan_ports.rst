Early sign-off with the chains stitched
=======================================

``make early-signoff`` ran on the placed DEF of the crossbar, allocator and ring, now with
the eight scan chains stitched. The colleague's earlier run on unstitched chains had passed
``sdc``, because an early run does not judge inputs that drive nothing or whether scan
outputs have a delay. With the chains in place it judges them::

    PASS  constrained  19 of 19 items passed, 192 s
    PASS  exceptions   3 of 3 items passed, 192 s
    FAIL  sdc          19 of 21 items passed, 193 s
            fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]]
            gives input_ns (the SDC has [0, 0.33] ns as written at SS); scan_in[7]: ... [0, 4] ns

The limits give the scan ports a budget in ``shift`` only. In ``func`` the SDC gives them the
pixel budget (the ring's for chain 7), because ``constrained`` wants a delay on every port in
every mode, but no limit entry covers them there.

A second try cut the scan ports in ``func`` with ``set_false_path -from scan_in*`` and
``-to scan_out*`` and no delays. That failed two items instead of one::

    FAIL  exceptions   2 of 3 items passed, 184 s
            fail paths: 2 of 18 exceptions match no path in any mode: set_false_path at constraints/func.sdc:70, ...
    FAIL  constrained  17 of 19 items passed, 185 s
            fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...

so the SDC keeps the delays, and the flow keeps timing the scan inputs for hold.

Open
----

The locked limits need an entry for ``scan_*`` in ``func`` (0 to 330 ps, or 4 ns for
chain 7, as the SDC writes them), or the item has to stand in the pending list with this
reason. Until then ``make early-signoff``, and with it ``make ci-flow``, fails on this item
alone. The rest of ``ci-flow`` passed on a clean build folder in 4 minutes 11 seconds.
