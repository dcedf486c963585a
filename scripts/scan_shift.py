#!/usr/bin/env python3
# Scan shift run on the stage netlist

import argparse
import os
import re
import subprocess
import sys

CHAINS = 16


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or fields[3] not in ('flop', 'lockup'):
                raise ValueError(f'{path}:{number}: not a chain line: {line.strip()}')
            chain = chains.setdefault(int(fields[0]), {'flops': 0, 'lockups': 0, 'clocks': []})
            chain['flops' if fields[3] == 'flop' else 'lockups'] += 1
            if fields[3] == 'flop' and fields[4] not in chain['clocks']:
                chain['clocks'].append(fields[4])
    return chains


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of the stage netlist.')
    parser.add_argument('--database', required=True, help='the database that the netlist was written from')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='chain file of the flow')
    parser.add_argument('--simulation', required=True, help='the built testbench')
    parser.add_argument('--work', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    print(f'check_scan_shift: read {arguments.database}, its netlist {arguments.netlist} and {arguments.chains}')

    # Read the chains. Each scan flop passes only QN on, so a chain inverts
    # when it holds an odd number of flops; lockup latches neither invert
    # nor add a cycle.
    try:
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print(f'check_scan_shift: FAIL {error}')
        return 1
    if sorted(chains) != list(range(CHAINS)):
        print(f'check_scan_shift: FAIL {arguments.chains} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}')
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    expected = os.path.join(arguments.work, 'chains.txt')
    with open(expected, 'w') as file:
        for chain in range(CHAINS):
            file.write(f'{chain} {chains[chain]["flops"]} {chains[chain]["flops"] % 2}\n')

    # run the testbench and keep its log
    log_path = os.path.join(arguments.work, 'simulation.log')
    if not os.access(arguments.simulation, os.X_OK):
        print(f'check_scan_shift: FAIL no testbench at {arguments.simulation}')
        return 1
    verdict = None
    results = {}
    with open(log_path, 'w') as log:
        process = subprocess.Popen([arguments.simulation, f'+chains={expected}', f'+seed={arguments.seed}'],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            match = re.match(r'scan_shift: chain (\d+) length \d+ .*?(PASS|FAIL)', line)
            if match:
                results[int(match.group(1))] = match.group(2)
            elif line.startswith('scan_shift: PASS') or line.startswith('scan_shift: FAIL'):
                verdict = line.split()[1]
            if line.startswith('scan_shift:'):
                print(line, end='')
        status = process.wait()

    # list each chain with its result
    print('check_scan_shift: chain  flops  lockups  clocks        inverts  result')
    for chain in range(CHAINS):
        entry = chains[chain]
        print(f'check_scan_shift: {chain:5d}  {entry["flops"]:5d}  {entry["lockups"]:7d}  {",".join(entry["clocks"]):12s}  '
              f'{"yes" if entry["flops"] % 2 else "no":7s}  {results.get(chain, "none")}')
    lengths = [chains[chain]['flops'] for chain in range(CHAINS)]
    print(f'check_scan_shift: {sum(lengths)} flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, '
          f'{sum(chains[chain]["lockups"] for chain in range(CHAINS))} lockup latches; log in {log_path}')

    if status != 0 or verdict is None or len(results) != CHAINS:
        print(f'check_scan_shift: FAIL the testbench ended with status {status} and {"no verdict" if verdict is None else verdict}')
        return 1
    failed = [chain for chain in range(CHAINS) if results[chain] != 'PASS']
    if verdict != 'PASS' or failed:
        print(f'check_scan_shift: FAIL {len(failed)} of {CHAINS} chains did not pass the pattern through: {" ".join(map(str, failed))}')
        return 1
    print(f'check_scan_shift: PASS every chain passed its pattern through, seed {arguments.seed}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
