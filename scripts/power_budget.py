#!/usr/bin/env python3
"""Planned saving of each gated bank, by phase, from the load counts of a probe run and the bank sizes."""
import argparse
import re
import sys

# bank of the derivative: probe count that gives its load cycles, clock that it ran on in revision 4
BANKS = [
    ('u_e1.u_sample_gate', 'e1.sample', 'core'),
    ('u_e1.u_write_gate', 'e1.write', 'core'),
    ('u_e1.u_hist0_capture_gate', 'e1.hist0_capture', 'core'),
    ('u_e1.u_hist1_capture_gate', 'e1.hist1_capture', 'core'),
    ('u_e1.u_coef0_capture_gate', 'e1.coef0_capture', 'core'),
    ('u_e1.u_coef1_capture_gate', 'e1.coef1_capture', 'core'),
    ('u_e1.u_seq.u_hist_address_gate', 'e1.hist_address', 'core'),
    ('u_e1.u_sum_gate', 'e1.sum', 'e1.datapath'),
    ('u_e1.u_upper_gate', 'e1.upper', 'e1.datapath'),
    ('u_e1.u_lower_gate', 'e1.lower', 'e1.datapath'),
    ('u_e1.u_rescale_gate', 'e1.rescale', 'e1.datapath'),
]
for unit in ('e2', 'e3'):
    BANKS += [
        (f'u_{unit}.u_sample_gate', f'{unit}.sample', 'core'),
        (f'u_{unit}.u_stage_gate', f'{unit}.stage', 'core'),
        (f'u_{unit}.u_hist_address_gate', f'{unit}.hist_address', 'core'),
        (f'u_{unit}.u_coef_address_gate', f'{unit}.address', 'core'),
        (f'u_{unit}.u_write_gate', f'{unit}.write', 'core'),
        (f'u_{unit}.u_vector_gate', f'{unit}.vector', 'core'),
        (f'u_{unit}.u_transform_gate', f'{unit}.transform', 'core'),
        (f'u_{unit}.u_output_gate', f'{unit}.output', 'core'),
        (f'u_{unit}.u_hist0_capture_gate', f'{unit}.hist0_capture', 'core'),
        (f'u_{unit}.u_hist1_capture_gate', f'{unit}.hist1_capture', 'core'),
        (f'u_{unit}.u_coef0_capture_gate', f'{unit}.coef0_capture', 'core'),
        (f'u_{unit}.u_coef1_capture_gate', f'{unit}.coef1_capture', 'core'),
        (f'u_{unit}.u_butterfly_gate', f'{unit}.butterfly', f'{unit}.datapath'),
        (f'u_{unit}.u_bin_gate', f'{unit}.bin', f'{unit}.datapath'),
        (f'u_{unit}.u_serial_gate', f'{unit}.serial_rescale', f'{unit}.datapath'),
        (f'u_{unit}.u_rescale_gate', f'{unit}.serial_rescale', f'{unit}.datapath'),
    ]
BANKS += [
    ('u_bist.u_stage_gate', 'bist.stage', 'core'),
    ('u_bist.u_band_n_gate', 'bist.band', 'core'),
    ('u_bist.u_band_s_gate', 'bist.band', 'core'),
    ('u_bist.u_select_gate', 'bist.return', 'core'),
    ('u_bist.u_return_gate', 'bist.return', 'core'),
    ('u_capture.u_port_gate', 'capture.port', 'core'),
    ('u_regs.u_coef_port_gate', 'regs.coef_port', 'core'),
    ('u_regs.u_response_gate', 'regs.response', 'core'),
    ('u_regport.u_request_gate', 'regport.request', 'reg'),
]


def fail(message):
    print(f'power_budget: {message}', file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--probe', required=True, help='log of the probe run, with its PROBE lines')
    parser.add_argument('--banks', required=True, help='table of gated_banks.py for the netlist')
    parser.add_argument('--clock-pin-uw', type=float, required=True,
                        help='power of one register clocked in every core cycle with its data at rest')
    parser.add_argument('--reg-ratio', type=float, default=7.2727 / 40.0, help='clk_reg rate over clk_core rate')
    args = parser.parse_args()

    counts = {}
    cycles = None
    with open(args.probe) as source:
        for line in source:
            if not line.startswith('PROBE '):
                continue
            fields = line.split()
            if fields[1] == 'cycles':
                if len(fields) != 9:
                    fail(f'unreadable cycle line {line.strip()!r}')
                cycles = {'core': (int(fields[3]), int(fields[5])), 'reg': (int(fields[7]), int(fields[8]))}
            elif len(fields) == 4:
                counts[fields[1]] = (int(fields[2]), int(fields[3]))
            else:
                fail(f'unreadable probe line {line.strip()!r}')
    if cycles is None:
        fail('no cycle count in the probe log')

    sizes = {}
    with open(args.banks) as source:
        for line in source:
            match = re.match(r'^(\S+)\.u_cell\s+(\d+)\s', line)
            if match:
                sizes[match.group(1)] = int(match.group(2))

    before, streaming = cycles['core']
    whole = before + streaming
    share = (before / whole, streaming / whole)
    print(f'phases: before alignment {before} cycles ({share[0]:.3f}), streaming {streaming} cycles ({share[1]:.3f})')
    print(f'{"bank":30s} {"regs":>5s} {"load before":>11s} {"load stream":>11s} {"before uW":>9s} '
          f'{"stream uW":>9s} {"whole uW":>8s}')
    total = [0.0, 0.0, 0.0]
    for gate, count, clock in BANKS:
        if gate not in sizes:
            fail(f'no bank {gate} in {args.banks}')
        if count not in counts:
            fail(f'no probe count {count}')
        registers = sizes[gate]
        if clock == 'reg':
            phase_cycles = cycles['reg']
            scale = args.reg_ratio
            old = (1.0, 1.0)
        else:
            phase_cycles = cycles['core']
            scale = 1.0
            if clock == 'core':
                old = (1.0, 1.0)
            else:
                if clock not in counts:
                    fail(f'no probe count {clock}')
                old = tuple(counts[clock][phase] / phase_cycles[phase] for phase in (0, 1))
        new = tuple(counts[count][phase] / phase_cycles[phase] for phase in (0, 1))
        saving = [registers * args.clock_pin_uw * scale * max(old[phase] - new[phase], 0.0) for phase in (0, 1)]
        whole_saving = saving[0] * share[0] + saving[1] * share[1]
        for index, value in enumerate((saving[0], saving[1], whole_saving)):
            total[index] += value
        print(f'{gate[2:]:30s} {registers:5d} {new[0]:11.3f} {new[1]:11.3f} {saving[0]:9.0f} {saving[1]:9.0f} '
              f'{whole_saving:8.0f}')
    print(f'{"total":30s} {"":5s} {"":11s} {"":11s} {total[0]:9.0f} {total[1]:9.0f} {total[2]:8.0f}')


if __name__ == '__main__':
    main()
