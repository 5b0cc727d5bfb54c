Scan and test exceptions of the flow constraints
================================================

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
repair sees the shift paths as well as the functional ones. Three exceptions
come with that choice::

    set_multicycle_path -setup 3 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 2 -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports test_mode]

On run base they cover 3,995 endpoints from ``scan_en`` (every scan
flip-flop's select) and 592 from ``test_mode`` (clock gates, reset bypass and
their fan-out), counted with OpenSTA on the routed database in the flow's
constraints. The sign-off modes hold both ports by case analysis, so these
exceptions steer only the flow's repair and never a sign-off figure.

We kept them, with a bench assertion, rather than remove them. Without the
multicycle, ``scan_en`` would be timed as a one-cycle path from a port at
45% of the period to 3,995 select pins spread over 3.5 mm, and repair would
build a buffer tree for it that the 40 ns shift clock never needs. Without the
hold false path, repair would pad ``test_mode`` against the reset and clock-gate
checks, which never switch in test. Removing them would also change the base's
flow inputs after its sign-off, and the base is frozen for the ECO rounds. The
cost of removal was not measured at placement.

The exceptions are true only under a test protocol, which the integration
notes now state as the tester's requirement: ``test_mode`` is set before the
first clock edge and held, and ``scan_en`` changes at least 38.961 ns (three
``clk_pix`` periods of the base revision) before the next rising edge of
either clock. The scan shift simulation (``tests/scan_shift.sh``) runs one
capture cycle under that protocol after the shift checks, and an assertion
fails the run on any breach. On run base (commit cb40025)::

    SCAN capture unloaded 3995 bits, 256 unknown, protocol errors 0
    PASS: scan shift

With ``--protocol-fault`` the bench drops ``scan_en`` at a falling edge of
``clk_pix``, 20 ns before the next rising edge, and the run fails::

    SCAN protocol error: clock edge at 75480.0 ns, 20.000 ns after scan_en changed
    SCAN protocol error: clock edge at 75493.0 ns, 33.000 ns after scan_en changed
    FAIL: scan shift, see build/scan/protocol_fault/run.log

The 256 unknown bits are the capture flops of the SRAMs' read data, whose
memories are never written in this bench. Captured values are not compared
with a model.

The assertion covers the bench's own stimulus only. It shows that the stated
protocol can be kept and that a capture under it shifts out cleanly. Whether
a tester keeps it is for the test program, as with any test-mode timing.
