# ==============================================================================
# scan_shift_bad_edit.py  Netlist fault that the scan shift test must catch
# ==============================================================================

# The flop in the middle of chain 3 loses its scan enable. The chain still
# traces from scan_in to scan_out, but in shift that flop loads its functional
# input, so only the simulation can see the fault.
flops = netlist.chain(3)
if not flops:
    raise SystemExit("scan_shift_bad_edit: chain 3 does not trace")
middle = flops[len(flops) // 2]
netlist.connect(middle, "SE", "1'b0")
print(f"scan_shift_bad_edit: SE of {middle.lstrip(chr(92))} ({netlist.cell(middle)}) tied low,"
      f" flop {len(flops) // 2} of {len(flops)} in chain 3")
