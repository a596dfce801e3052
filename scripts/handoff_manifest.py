#!/usr/bin/env python3
"""Writes the manifest of the hand-off views in build/handoff.

  handoff_manifest.py FOLDER MANIFEST
"""

import os
import subprocess
import sys

CORNERS = ['slow_1p08V_125C', 'typ_1p20V_25C', 'fast_1p32V_m40C']
MODES = ['func', 'shift', 'capture', 'bist', 'jtag']

VIEWS = [
    ('ppmrx.gds', 'layout of the block with the SRAM macros merged (copy of the flow\'s 6_final.gds, checked by scripts/handoff_gds.py)',
     'cp $(FINAL_GDS)'),
    ('ppmrx.v', 'final netlist with the scan chains and lockup latches, fill and antenna diodes left out',
     'openroad scripts/handoff_netlist.tcl: write_verilog -remove_cells'),
    ('ppmrx_physical.v', 'final netlist with every cell, fill and antenna diodes included, with supply connections',
     'openroad scripts/handoff_netlist.tcl: write_verilog -include_pwr_gnd'),
    ('ppmrx.lef', 'LEF abstract: signal pins, VDD and VSS pins at the six taps a rail, obstructions on Metal1 to TopMetal1, antenna areas',
     'openroad scripts/handoff_lef.tcl (write_abstract_lef -bloat_occupied_layers), python3 scripts/handoff_lef.py antenna'),
]
VIEWS += [(f'ppmrx_{corner}.lib', f'Liberty timing model at {corner}, mode func, clock insertion delay included',
           f'openroad scripts/handoff_model.tcl (write_timing_model) on the {corner} extraction') for corner in CORNERS]
VIEWS += [(f'spef/ppmrx_{corner}.spef', f'parasitics of the final layout at {corner}, sign-off\'s extraction',
           f'cp $(HANDOFF_SPEF)/{corner}.spef') for corner in CORNERS]
VIEWS += [(f'constraints/{mode}.sdc', f'SDC of mode {mode} as sign-off reads it (sources the files beside it)',
           f'cp constraints/{mode}.sdc') for mode in MODES]
VIEWS += [
    ('constraints/common.sdc', 'port environment and budgets shared by every mode', 'cp constraints/common.sdc'),
    ('constraints/fabric_crossing.sdc', 'clk and hclk crossings outside shift', 'cp constraints/fabric_crossing.sdc'),
]
VIEWS += [(f'sdc/ppmrx_{mode}.sdc', f'SDC of mode {mode} written out after reading, reference pins resolved at slow_1p08V_125C',
           'openroad scripts/handoff_sdc.tcl (write_sdc)') for mode in MODES]
VIEWS += [
    ('model/func.sdc', 'func constraints from which the Liberty models were written: no set_driving_cell, set_load or OCV derate',
     'sed on constraints/func.sdc and constraints/common.sdc'),
    ('ppmrx_scan_chains.tsv', 'scan chain order from scan_in to scan_out, with the lockup latches',
     'openroad scripts/chain_order.tcl'),
    ('ppmrx_power_model.upf', 'UPF 2.1 power model of the block as a hard macro', 'cp doc/ppmrx_power_model.upf'),
    ('ppmrx_tap.svf', 'test procedure: TAP and memory BIST in SVF', 'cp handoff/ppmrx_tap.svf'),
    ('ppmrx_scan.stil', 'test procedure: scan protocol in STIL', 'cp handoff/ppmrx_scan.stil'),
    ('ppmrx_bist_ahb.txt', 'test procedure: memory BIST over AHB-Lite', 'cp handoff/ppmrx_bist_ahb.txt'),
]


def commit():
    head = subprocess.run(['git', 'rev-parse', 'HEAD'], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(['git', 'status', '--porcelain'], capture_output=True, text=True, check=True).stdout
    return head + ('-dirty' if changes.strip() else '')


def main(folder, manifest):
    revision = commit()
    rows = ['file\tbytes\tcontents\tcommand\tcommit']
    missing = []
    for name, contents, command in VIEWS:
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            rows.append(f'{name}\t{os.path.getsize(path)}\t{contents}\tmake handoff: {command}\t{revision}')
        else:
            rows.append(f'{name}\tmissing\t{contents}\t-\t{revision}')
            missing.append(name)
    with open(manifest, 'w') as out:
        out.write('\n'.join(rows) + '\n')
    print(f'manifest: {len(VIEWS) - len(missing)} files, commit {revision}')
    for name in missing:
        print(f'missing: {name}')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
