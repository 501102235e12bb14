Route check on bad inputs
=========================

``scripts/check_route.tcl`` (``make route-check``) is the last step of the
routed flow in CI. It reads the final database in one session for each mode,
with both corners loaded, and fails on a constraint that matches nothing, a
``check_setup`` warning (unconstrained endpoint, port without a delay, unclocked
register, loop), an illegal placement or macro, a supply pin off its net or a
supply grid in pieces, a signal net without wires, a router violation in the
router's last report, a switching port without its own buffer, and negative
setup or hold slack at SS or FF on extracted parasitics. Rows of
``signoff/pending`` keyed ``srn:routing``, ``srn:slack`` or ``srn:electrical``
let those misses stand; the check prints what each row allows.

To see it fail we took the final database of the 18:08 main build and broke it
by script: the checkpoint macro of thread 0 moved onto its neighbour, the VDD
pin of one NAND2 disconnected, and the wires of one net destroyed. The SDC copy
named a port ``scan_enable`` and a group ``sqx_*`` that do not exist, and the
router report was the one of the first detailed-route pass (1,917 violations)::

  make route-check-func BUILD=build/flow/route_fail ROUTE_CHECK_INPUT=build/flow/route_fail/bad.odb \
      ROUTE_CHECK_DRC=build/flow/route_fail/drc_first_pass.rpt FUNC_SDC=build/flow/route_fail/sdc/srn_func.sdc

It exited with 1 (make 2) and 12 misses::

  MISS .../srn_func.sdc: [WARNING STA-0366] port 'scan_enable' not found. Near it: scan_en.
  MISS .../srn_func.sdc: [WARNING STA-0366] port 'sqx_*' not found.
  MISS check_placement: DPL-0033
  MISS macros u_checkpoint.gen_thread\[0\].u_ram.u_macro and u_checkpoint.gen_thread\[1\].u_ram.u_macro overlap
  MISS supply pin _073023_/VDD is not on a POWER net
  MISS 1 unrouted nets: _000001_
  MISS 1917 router violations in build/flow/route_fail/drc_first_pass.rpt
  MISS 825 ports without their own buffer: ...
  MISS extraction failed, so no slack: RCX-0577
  FAIL: 12 misses

The 825 unbuffered ports are real for that older layout, which had no port
buffers yet. A second run took the same database unchanged, an SDC at 900 ps
instead of 952 ps, and a pending file with rows ``srn:routing`` and
``srn:electrical``. It listed both as allowed and failed on slack alone::

  allowed (routing) 1917 router violations in build/flow/route_fail/drc_first_pass.rpt
  allowed (electrical) 825 ports without their own buffer: ...
  MISS func slow setup WNS -46.0 ps
  FAIL: 1 misses

Two faults of the first version showed on the way. An SDC that created no
clock left every slack at the timer's infinity, which passed; a mode without
timed paths now fails. ``check_setup`` output was taken line by line, so library
warnings printed during linking counted as misses; only its own ``Warning:``
lines count now, and the full listing goes to the report.
