"""Compare the functional port budgets of the shift constraints with those of the func constraints."""
import re
import sys

# Ports that shift sets apart: the chains, the test pins and the resets under case analysis.
SHIFT_OWN = re.compile(r'^(scan_in|scan_out|scan_en|test_mode|rst_n|ahb_hresetn)(\[|$)')
DELAY = re.compile(r'^set_(input|output)_delay\s+\{\*\}\$\w+\s+(?:-(max|min)\s+)?([0-9.]+)\s+(.+)$')


def read_budgets(path):
    text = open(path).read()
    # Join continued port lists: a line ends inside brackets until they close.
    lines = []
    pending = ''
    for raw in text.splitlines():
        line = raw.split('#', 1)[0].strip() if not raw.strip().startswith('#') else ''
        if not line and not pending:
            continue
        pending = f'{pending} {line}'.strip()
        if pending.count('[') == pending.count(']') and pending.count('{') == pending.count('}'):
            lines.append(pending)
            pending = ''
    if pending:
        sys.exit(f'SHIFT BUDGETS FAIL: unclosed line in {path}: {pending[:60]}')

    variables = {}
    budgets = {}
    for line in lines:
        match = re.match(r'^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]$', line)
        if match:
            variables[match.group(1)] = match.group(2).split()
            continue
        if not line.startswith(('set_input_delay', 'set_output_delay')):
            continue
        match = DELAY.match(line)
        if not match:
            sys.exit(f'SHIFT BUDGETS FAIL: unread delay line in {path}: {line}')
        direction, bound, value, target = match.groups()
        if target.startswith('$'):
            name = target[1:]
            if name not in variables:
                sys.exit(f'SHIFT BUDGETS FAIL: {path} uses ${name} before it is set')
            ports = variables[name]
        else:
            ports_match = re.match(r'^\[get_ports\s+(\{[^{}]*\}|[\w\[\]*]+)\]$', target)
            if not ports_match:
                sys.exit(f'SHIFT BUDGETS FAIL: unread port list in {path}: {target}')
            ports = ports_match.group(1).strip('{}').split()
        for port in ports:
            for each in [bound] if bound else ['max', 'min']:
                budgets[(port, direction, each)] = float(value)
    return budgets


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: check_shift_budgets.py FUNC_SDC SHIFT_SDC')
    func = read_budgets(sys.argv[1])
    shift = read_budgets(sys.argv[2])
    functional = [key for key in func if not SHIFT_OWN.match(key[0])]
    if not functional:
        sys.exit('SHIFT BUDGETS FAIL: no functional port budget read from the func constraints')
    failed = 0
    for key in sorted(functional):
        port, direction, bound = key
        if key not in shift:
            print(f'SHIFT BUDGETS FAIL: {port} has no {direction} -{bound} delay in shift')
            failed += 1
        elif shift[key] != func[key]:
            print(f'SHIFT BUDGETS FAIL: {port} {direction} -{bound} is {shift[key]:g} ps in shift, {func[key]:g} ps in func')
            failed += 1
    if failed:
        sys.exit(1)
    ports = len({key[0] for key in functional})
    print(f'SHIFT BUDGETS PASS: {ports} functional port groups, {len(functional)} bounds equal in shift and func')


main()
