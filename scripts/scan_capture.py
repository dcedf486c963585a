#!/usr/bin/env python3
# Scan capture of clock-gate faults

import argparse
import os
import re
import subprocess
import sys
import time

from scan_shift import CHAINS, read_chains

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
GATE_PINS = {'CLK', 'ENA', 'SE', 'GCLK'}
CLOCK_CELLS = ('BUF', 'INV', 'CKINV', 'HB')
CLASSES = [('ENA', 0), ('ENA', 1), ('SE', 0)]

GATE_WRAPPER = '''module {name} (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  int index;
  logic enable;
  logic test_enable;
  initial index = ztm_capture_hooks::enroll_gate($sformatf("%m"));
  always_comb begin
    enable = index == ztm_capture_hooks::tied_gate ? 1'b1 : ENA;
    test_enable = SE;
    if (index == ztm_capture_hooks::faulty_gate) begin
      if (ztm_capture_hooks::on_test_enable) test_enable = ztm_capture_hooks::stuck_value;
      else enable = ztm_capture_hooks::stuck_value;
    end
  end
  always @(ztm_capture_hooks::sample) ztm_capture_hooks::note(index, enable);
  {name}_cell gate (.GCLK(GCLK), .CLK(CLK), .ENA(enable), .SE(test_enable));
endmodule

'''


def module_text(text, name):
    match = re.search(rf'^module\s+{name}\s*\((.*?)\);(.*?)^endmodule\b', text, flags=re.M | re.S)
    if match is None:
        raise ValueError(f'no module {name}')
    return match


def write_models(arguments):
    with open(arguments.cells) as file:
        cells = file.read()
    gates = re.findall(r'^module\s+(ICG\w+)\s*\(', cells, flags=re.M)
    if not gates:
        print(f'check_scan_capture: FAIL no ICG model in {arguments.cells}')
        return 1

    # Rename each gate model and put a wrapper with the fault hooks under its name.
    output = ['// Capture models with fault hooks\n\n']
    for name in gates:
        header = module_text(cells, name).group(1)
        pins = set(re.findall(r'logic\s+(\w+)', header))
        if pins != GATE_PINS:
            print(f'check_scan_capture: FAIL {name} has pins {sorted(pins)}, not {sorted(GATE_PINS)}')
            return 1
        cells = re.sub(rf'^module\s+{name}\s*\(', f'module {name}_cell (', cells, flags=re.M)
        output.append(GATE_WRAPPER.format(name=name))
    output.append(cells)

    # Put each macro model behind a wrapper that can show a word of the pattern.
    for path in arguments.macros:
        with open(path) as file:
            text = file.read()
        for name in re.findall(r'^module\s+(\w+)\s*\(', text, flags=re.M):
            header = module_text(text, name).group(1)
            ports = re.findall(r'(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)', header)
            text = re.sub(rf'^module\s+{name}\s*\(', f'module {name}_model (', text, flags=re.M)
            lines = [f'module {name} ({header.strip()});', '  int index;',
                     '  initial index = ztm_capture_hooks::enroll_macro();']
            for direction, width, port in ports:
                if direction == 'output':
                    lines.append(f'  logic {width} model_{port};')
                    lines.append(f'  assign {port} = ztm_capture_hooks::capture_cycle ? '
                                 f'ztm_capture_hooks::macro_words[index]{width or "[0]"} : model_{port};')
            connections = ', '.join(f'.{port}({"model_" + port if direction == "output" else port})'
                                    for direction, width, port in ports)
            lines.append(f'  {name}_model macro ({connections});')
            lines.append('endmodule\n')
            output.append('\n'.join(lines) + '\n')
        output.append(text)
    with open(arguments.output, 'w') as file:
        file.write('\n'.join(output))
    print(f'check_scan_capture: put fault hooks into {len(gates)} gate models and the macro models')
    return 0


def read_instances(path):
    instances = []
    with open(path) as file:
        current = None
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(1) != 'module':
                current = {'master': match.group(1), 'name': match.group(2).lstrip('\\'), 'text': ''}
            if current is not None:
                current['text'] += line
                if ');' in line:
                    current['pins'] = dict(CONNECTION.findall(current['text']))
                    del current['text']
                    instances.append(current)
                    current = None
    return instances


# Trace each gate's clock through buffers and inverters to the chain flops
# it clocks, as chain and flop index counted from scan_in without lockups.
def gate_flops(instances, gates, path):
    places = {}
    counts = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 5 and fields[3] == 'flop':
                chain = int(fields[0])
                places[fields[2].replace('\\', '')] = (chain, counts.get(chain, 0))
                counts[chain] = counts.get(chain, 0) + 1
    loads = {}
    for instance in instances:
        for pin, net in instance['pins'].items():
            if pin in ('A', 'CLK'):
                loads.setdefault(net, []).append((instance, pin))
    flops = {}
    for gate in gates:
        found = []
        nets = [gate['pins']['GCLK']]
        seen = set(nets)
        while nets:
            for instance, pin in loads.get(nets.pop(), []):
                if pin == 'A' and instance['master'].startswith(CLOCK_CELLS) and 'Y' in instance['pins']:
                    net = instance['pins']['Y']
                    if net not in seen:
                        seen.add(net)
                        nets.append(net)
                elif pin == 'CLK' and instance['name'] in places:
                    found.append(places[instance['name']])
        flops[gate['name']] = sorted(found)
    return flops


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        with open(path) as file:
            for line in file:
                if line.strip() and not line.startswith('#'):
                    keys.add(line.split()[0])
    return keys


def run_jobs(commands, started, progress, total=0):
    processes = []
    for command, log_path in commands:
        log = open(log_path, 'w')
        processes.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, log_path))

    # report the jobs' progress every half minute until they end
    stopped = []
    failures = []
    reported = time.time()
    while any(process.poll() is None for process, _, _ in processes):
        time.sleep(1)
        if time.time() - reported < 30:
            continue
        reported = time.time()
        counts = []
        for _, _, log_path in processes:
            with open(log_path) as file:
                text = file.read()
            if progress == 'streamed':
                found = re.findall(r'^scan_capture: streamed (\d+) of (\d+) cycles', text, flags=re.M)
                counts.append(int(found[-1][0]) if found else 0)
            else:
                found = re.findall(r'^scan_capture: (\d+) of \d+ faults judged', text, flags=re.M)
                counts.append(int(found[-1]) if found else 0)
        running = sum(1 for process, _, _ in processes if process.poll() is None)
        if progress == 'streamed':
            print(f'check_scan_capture: {running} streams running, the slowest at cycle {min(counts)} after '
                  f'{time.time() - started:.0f} s')
        else:
            print(f'check_scan_capture: {sum(counts)} of {total} faults judged, {running} jobs running after '
                  f'{time.time() - started:.0f} s')

    # read each job's verdict
    for job, (process, log, log_path) in enumerate(processes):
        log.close()
        with open(log_path) as file:
            text = file.read()
        failures += [f'job {job}: {line}' for line in re.findall(r'^scan_capture: FAIL (.*)', text, flags=re.M)]
        if process.returncode != 0 or not re.search(r'^scan_capture: DONE', text, flags=re.M):
            stopped.append(job)
    print(f'check_scan_capture: {len(processes) - len(stopped)} of {len(processes)} jobs ended after '
          f'{time.time() - started:.0f} s')
    return stopped, failures


# Run each stream's share of the faults and collect the verdicts.
def run_round(arguments, base, seeds, shares, activating, flops, label, started, results, controls):
    commands = []
    for job, share in enumerate(shares):
        if not share:
            continue
        fault_path = os.path.join(arguments.work, f'{label}_faults_{job}.txt')
        with open(fault_path, 'w') as file:
            for fault in share:
                counts, samples = activating[fault]
                padded = (samples[job] + [-1] * 4)[:4]
                behind = flops[fault[0]] if fault[1] == 'ENA' else []
                places = ''.join(f' {chain} {flop}' for chain, flop in behind)
                file.write(f'{fault[0]} {fault[1]} {fault[2]} {sum(counts)} {" ".join(map(str, padded))} '
                           f'{len(behind)}{places}\n')
        commands.append((base + [f'+seed={seeds[job]}', f'+faults={fault_path}'],
                         os.path.join(arguments.work, f'{label}_{job}.log')))
    stopped, failures = run_jobs(commands, started, 'judged', sum(len(share) for share in shares))
    for command, log_path in commands:
        with open(log_path) as file:
            for line in file:
                match = re.match(r'scan_capture: fault (\S+) (ENA|SE) sa([01]) (detected|undetected)(.*)', line)
                if match:
                    fault = (match.group(1), match.group(2), int(match.group(3)))
                    if results.get(fault, ('',))[0] != 'detected':
                        results[fault] = (match.group(4), match.group(5).strip(' ,'))
                elif line.startswith('scan_capture: control run'):
                    controls.append(int(re.search(r'(\d+) bits differ', line).group(1)))
    for failure in failures:
        print(f'check_scan_capture: {failure}')
    if stopped:
        print(f'check_scan_capture: FAIL {label} jobs {" ".join(map(str, stopped))} stopped without a verdict, '
              f'see {commands[stopped[0]][1]}')
        return 1
    return 0


def run_faults(arguments):
    started = time.time()
    print(f'check_scan_capture: read {arguments.database}, its netlist {arguments.netlist} and {arguments.chains}')

    # write the chain lengths for the testbench
    try:
        chains = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print(f'check_scan_capture: FAIL {error}')
        return 1
    if sorted(chains) != list(range(CHAINS)):
        print(f'check_scan_capture: FAIL {arguments.chains} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}')
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    lengths = os.path.join(arguments.work, 'capture_chains.txt')
    with open(lengths, 'w') as file:
        for chain in range(CHAINS):
            file.write(f'{chain} {chains[chain]["flops"]} {chains[chain]["flops"] % 2}\n')

    # list the clock gates and their faults
    instances = read_instances(arguments.netlist)
    gates = [instance for instance in instances if instance['master'].startswith('ICG')]
    if not gates:
        print(f'check_scan_capture: FAIL no ICG instance in {arguments.netlist}')
        return 1
    wrong = [gate['name'] for gate in gates if set(gate['pins']) != GATE_PINS]
    if wrong:
        print(f'check_scan_capture: FAIL {len(wrong)} gates lack a pin, the first {wrong[0]}')
        return 1
    masters = sorted({gate['master'] for gate in gates})
    print(f'check_scan_capture: {len(gates)} clock gates ({", ".join(masters)})')
    for gate in gates:
        if gate['pins']['ENA'] in ("1'b0", "1'b1") or gate['pins']['SE'] in ("1'b0", "1'b1"):
            print(f'check_scan_capture: {gate["name"]} has ENA {gate["pins"]["ENA"]} and SE {gate["pins"]["SE"]}')
    if arguments.instances:
        gates = [gate for gate in gates if re.search(arguments.instances, gate['name'])]
        print(f'check_scan_capture: {len(gates)} gates match {arguments.instances}')
        if not gates:
            print('check_scan_capture: FAIL no gate to inject')
            return 1
    faults = [(gate['name'], pin, value) for gate in gates for pin, value in CLASSES]
    flops = gate_flops(instances, gates, arguments.chains)
    bare = [name for name in flops if not flops[name]]
    print(f'check_scan_capture: {sum(len(found) for found in flops.values())} chain flops behind the gates, '
          f'{len(bare)} gates without any')
    print(f'check_scan_capture: {len(faults)} faults: ENA stuck at 0 and 1, SE stuck at 0')

    if not os.access(arguments.simulation, os.X_OK):
        print(f'check_scan_capture: FAIL no testbench at {arguments.simulation}')
        return 1
    base = [arguments.simulation, f'+chains={lengths}', f'+samples={arguments.samples}', f'+spacing={arguments.spacing}']
    if arguments.tie:
        base.append(f'+tie={arguments.tie}')
    jobs = max(1, arguments.jobs)
    seeds = [arguments.seed * 1000 + job for job in range(jobs)]

    # Sample the enables along one stream a job, each from its own seed.
    commands = []
    for job in range(jobs):
        table = os.path.join(arguments.work, f'capture_table_{job}.txt')
        commands.append((base + [f'+seed={seeds[job]}', f'+table={table}'], os.path.join(arguments.work, f'capture_stream_{job}.log')))
    print(f'check_scan_capture: sampling the enables in {jobs} streams of {arguments.samples} states')
    stopped, failures = run_jobs(commands, started, 'streamed')
    if stopped:
        for failure in failures:
            print(f'check_scan_capture: {failure}')
        print(f'check_scan_capture: FAIL streams {" ".join(map(str, stopped))} stopped without a verdict, see {commands[stopped[0]][1]}')
        return 1
    tables = []
    for job in range(jobs):
        table = {}
        with open(os.path.join(arguments.work, f'capture_table_{job}.txt')) as file:
            for line in file:
                fields = line.split()
                numbers = list(map(int, fields[1:]))
                table[fields[0]] = {'on': numbers[0], 'off': numbers[1],
                                    'on_samples': [n for n in numbers[2:6] if n >= 0],
                                    'off_samples': [n for n in numbers[6:10] if n >= 0]}
        tables.append(table)

    # Give each fault to the least loaded stream that activates it, the
    # faults with the fewest such streams first. A fault that no stream
    # activates is undetected without a run.
    results = {}
    choices = []
    activating = {}
    for fault in faults:
        name, pin, value = fault
        if name not in tables[0]:
            print(f'check_scan_capture: FAIL the testbench sampled no gate {name}')
            return 1
        if pin == 'SE':
            counts = [arguments.samples] * jobs
            samples = [list(range(4))] * jobs
        else:
            kind = 'off' if value else 'on'
            counts = [tables[job][name][kind] for job in range(jobs)]
            samples = [tables[job][name][kind + '_samples'] for job in range(jobs)]
        activating[fault] = (counts, samples)
        if sum(counts) == 0:
            results[fault] = ('undetected', f'never activated in {jobs * arguments.samples} states')
        else:
            choices.append((sum(1 for count in counts if count), fault))
    shares = [[] for _ in range(jobs)]
    load = [0] * jobs
    chosen = {}
    for _, fault in sorted(choices, key=lambda choice: choice[0]):
        counts = activating[fault][0]
        job = min((job for job in range(jobs) if counts[job]), key=lambda job: load[job])
        load[job] += {('ENA', 0): 2, ('ENA', 1): 1, ('SE', 0): 3}[fault[1:]]
        chosen[fault] = job
        shares[job].append(fault)
    print(f'check_scan_capture: {len(faults) - len(results)} of {len(faults)} faults activated, '
          f'{" ".join(str(len(share)) for share in shares)} faults a job')

    # run the faults of each stream
    controls = []
    status = run_round(arguments, base, seeds, shares, activating, flops, 'capture', started, results, controls)
    if status:
        return status
    missing = [fault for fault in faults if fault not in results]
    if missing:
        print(f'check_scan_capture: FAIL {len(missing)} faults have no result, the first {" ".join(map(str, missing[0]))}')
        return 1

    # Try every fault left undetected on the samples of the other streams,
    # which come from other seeds.
    shares = [[] for _ in range(jobs)]
    retried = 0
    for fault in faults:
        if results[fault][0] == 'detected' or fault not in chosen:
            continue
        others = [job for job in range(jobs) if job != chosen[fault] and activating[fault][0][job]]
        for job in others:
            shares[job].append(fault)
        retried += 1 if others else 0
    if retried:
        print(f'check_scan_capture: retrying {retried} undetected faults on the samples of the other streams, '
              f'{" ".join(str(len(share)) for share in shares)} faults a job')
        first_results = dict(results)
        retry_results = {}
        status = run_round(arguments, base, seeds, shares, activating, flops, 'retry', started, retry_results, controls)
        if status:
            return status
        for fault, result in retry_results.items():
            if result[0] == 'detected':
                results[fault] = (result[0], result[1] + ' on retry')
            else:
                streams = sum(1 for job in range(jobs) if job != chosen[fault] and activating[fault][0][job])
                results[fault] = (result[0], f'{first_results[fault][1]}, then on {streams} other stream{"s" if streams != 1 else ""}')
        found = sum(1 for fault in first_results if first_results[fault][0] != 'detected' and results[fault][0] == 'detected')
        print(f'check_scan_capture: {found} of {retried} retried faults detected')

    print(f'check_scan_capture: {len(controls)} fault-free repeats, {sum(1 for bits in controls if bits)} '
          f'of them differing from the good response')

    # count each class and list every undetected fault
    pending = read_pending(arguments.pending)
    print('check_scan_capture: pin  stuck  faults  detected  undetected  pending')
    open_faults = []
    for pin, value in CLASSES:
        members = [fault for fault in faults if fault[1:] == (pin, value)]
        undetected = [fault for fault in members if results[fault][0] != 'detected']
        listed = [fault for fault in undetected if f'scan_capture_{fault[0]}/{pin}/sa{value}' in pending]
        print(f'check_scan_capture: {pin:4s} {value:5d}  {len(members):6d}  {len(members) - len(undetected):8d}  '
              f'{len(undetected):10d}  {len(listed):7d}')
        open_faults += [fault for fault in undetected if fault not in listed]
    for fault in faults:
        if results[fault][0] != 'detected':
            key = f'scan_capture_{fault[0]}/{fault[1]}/sa{fault[2]}'
            state = 'pending' if key in pending else 'open'
            print(f'check_scan_capture: undetected {fault[0]} {fault[1]} sa{fault[2]} ({results[fault][1]}), {state} as {key}')
    print(f'check_scan_capture: {len(faults)} faults judged in {time.time() - started:.0f} s; logs in {arguments.work}')

    if open_faults:
        print(f'check_scan_capture: FAIL {len(open_faults)} enable faults undetected and not pending, the first '
              f'{open_faults[0][0]} {open_faults[0][1]} sa{open_faults[0][2]}')
        return 1
    print(f'check_scan_capture: PASS every enable fault of {len(gates)} clock gates detected or pending, seed {arguments.seed}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Inject stuck-at faults on the clock-gate enables of the stage netlist '
                                     'and compare the unloaded scan response with the good one.')
    commands = parser.add_subparsers(dest='command', required=True)
    models = commands.add_parser('models', help='write the cell and macro models with fault hooks')
    models.add_argument('--cells', required=True, help='cell models written from Liberty')
    models.add_argument('--macros', nargs='+', required=True, help='macro models')
    models.add_argument('--output', required=True)
    run = commands.add_parser('run', help='run the faults')
    run.add_argument('--database', required=True, help='the database that the netlist was written from')
    run.add_argument('--netlist', required=True)
    run.add_argument('--chains', required=True, help='chain file of the flow')
    run.add_argument('--simulation', required=True, help='the built testbench')
    run.add_argument('--work', required=True)
    run.add_argument('--seed', type=int, default=1)
    run.add_argument('--samples', type=int, default=262144, help='states in which the enables are sampled')
    run.add_argument('--spacing', type=int, default=1, help='shift cycles between two sampled states')
    run.add_argument('--jobs', type=int, default=6)
    run.add_argument('--pending', help='file whose keys scan_capture:INSTANCE/PIN/saV accept an undetected fault')
    run.add_argument('--instances', help='inject only the gates whose name matches this expression')
    run.add_argument('--tie', help='tie the ENA of this gate to 1 in every run, to show that the check fails')
    arguments = parser.parse_args()
    try:
        return write_models(arguments) if arguments.command == 'models' else run_faults(arguments)
    except (OSError, ValueError) as error:
        print(f'check_scan_capture: FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
