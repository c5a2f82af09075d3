Probe: buffers beside loads over their slew limit in the eco stage
==================================================================

The continuation of build E (``runs/2026-12-26-build-e.rst``) failed the
sign-off command's electrical check on one memory input,
``u_decision2.u_macro/A_DIN[49]``, 0.6427 ns of slew against 0.5952 ns at the
slow corner, driven over 383 um by a hold delay cell that has no larger size.
Both eco rounds' ``repair_design`` left that net as it was.

Change
------

``buffer_slow_loads`` in ``flow/eco.tcl`` runs in each eco round after
``repair_design`` (and after the upsizing in the second round). It reads
``report_check_types -max_slew -violators``, fails when the pins that it reads
differ in number from OpenSTA's count, and puts a ``sg13g2_buf_4`` at each
input pin still over its limit, driving that pin alone
(``insert_buffer -load_pins``). The new buffer is legalized with the stage's
other new cells, and the hold repair that follows sees it.

Probe
-----

``runs/2026-12-26-slew-probe.tcl``, run with ``openroad -no_init -exit`` from
a clone of commit 328b735 with the new ``flow/eco.tcl``, on the repair stage's
database of a 4-thread ``make build/flow/repair/repair.odb`` (2026-12-26,
19:40 to 20:15 UTC). The database has no slew violator on placement
estimates; the probe moves the memory pin's driver (``place29876``,
``sg13g2_buf_4``) 900 um east, which breaks the limit, and then calls the
procedure::

   probe: slew violators on the repair database: 0
   u_decision2.u_macro/A_DIN[49]           0.60    0.72   -0.12 (VIOLATED)
   probe: slew violators after the bad edit: 1
   eco: u_decision2.u_macro/A_DIN[49] over its slew limit gets slew_buffer_134425 at (1558.3, 75.6) um
   eco: 1 buffers beside loads over their slew limit, 0 slew violators left
   probe: slew_buffer_134425 sg13g2_buf_4 at 1558080 120960 group NULL
   probe: slew violators after the buffers: 0

The buffer was legalized 45 um above the pin, outside the ACS group, and a
hold repair ran after it without error. The first try of the procedure, which
looked the buffer up by the name that it gave, stopped with an error, since
``insert_buffer`` numbers the name; the procedure now finds the buffer as the
new driver of the pin's net.

Not shown by this probe: the procedure on extracted parasitics of a routed
database, and the sign-off command's electrical check after it. Those come
from the next ``make signoff``.
