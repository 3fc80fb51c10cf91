Early sign-off on the placed design
===================================

``make early`` on the stitched ``3_place.def`` passed lock, constrained and
exceptions, and failed sdc on port delays that no budget in the
specification's limits covers::

    fail input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 12 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns
    fail input_delay/shift: apb_paddr[10], apb_paddr[11], apb_paddr[2] and 581 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: apb_prdata[0], apb_prdata[10], apb_prdata[11] and 104 more: ...
    (capture alike)

The limits give port budgets only in the functional mode, and none for the scan
ports. A trial that left those delays out (a false path to the scan outputs in
functional mode, and to every output in the test modes) turned the sdc failures
into constrained failures (inputs without a delay, unconstrained endpoints) and
three exceptions that match no path, so it was reverted.

========================  ===========  ============
Check                     as built     trial
========================  ===========  ============
sdc                       27 of 33     33 of 33
constrained               26 of 26     17 of 26
exceptions                3 of 3       2 of 3
========================  ===========  ============

The constraints cannot settle this alone. The scan ports in every mode, and
the functional ports in shift and capture, need port budgets in the sign-off
configuration, and the constraints then keep their present delays.
