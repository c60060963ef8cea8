import argparse
import pathlib
import re
import sys

KITS = {'slow': 'SS', 'fast': 'FF'}
SIDES = {'setup': 'max', 'hold': 'min'}
LANE = re.compile(r'^(u_lane[0-3])/(.+)$')


def fail(message):
    print(f'FAIL flat-correlation: {message}')
    sys.exit(1)


def read_paths(path):
    if not path.is_file():
        fail(f'{path} does not exist')
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split('\t')
        if len(fields) != 6 or fields[0] not in SIDES or fields[1] not in ('top', 'lane'):
            fail(f'{path}:{number}: cannot read "{line}"')
        check, kind, slack, endpoint, startpoint, pins = fields
        rows.append({'check': check, 'kind': kind, 'slack': float(slack), 'endpoint': endpoint,
                     'startpoint': startpoint, 'pins': [] if pins == '-' else pins.split(',')})
    for check in SIDES:
        if not any(row['check'] == check and row['kind'] == 'top' for row in rows):
            fail(f'{path} has no {check} path inside the top')
    return rows


# sign-off's facts of one level, mode and corner: the worst slack at each endpoint, in ps
def read_signoff(path):
    if not path.is_file():
        fail(f'{path} does not exist')
    slacks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split('\t')
        if fields[0] == 'end':
            ended = True
        if fields[0] != 'slack':
            continue
        if len(fields) != 7:
            fail(f'{path}:{number}: cannot read "{line}"')
        key = (fields[1], fields[5])
        slack = float(fields[4]) * 1000
        if key not in slacks or slack < slacks[key][0]:
            slacks[key] = (slack, fields[6])
    if not ended or not slacks:
        fail(f'{path} is cut short')
    return slacks


def is_port(name):
    return '/' not in name


def compare(rows, top, lane, tolerance, label):
    lines = []
    faults = []
    for row in rows:
        side = SIDES[row['check']]
        endpoint = row['endpoint']
        note = ''
        if row['kind'] == 'top':
            point = endpoint
        else:
            entered = LANE.match(endpoint)
            point = row['pins'][-1] if entered else endpoint
            if entered:
                note = f'sign-off at {point}'
        if (side, point) not in top:
            faults.append(f'{label} {row["check"]}: sign-off has no slack at {point}')
            continue
        signoff, signoff_start = top[(side, point)]
        difference = row['slack'] - signoff
        if row['kind'] == 'lane':
            inner = LANE.match(endpoint) or LANE.match(row['pins'][0])
            if lane is None:
                note += '; lane not timed in this mode'
            elif inner and (side, inner.group(2)) in lane:
                note += f'; lane sign-off {lane[(side, inner.group(2))][0]:.1f} at {inner.group(2)}'
            else:
                faults.append(f'{label} {row["check"]}: lane sign-off has no slack at {inner.group(2) if inner else endpoint}')
        elif is_port(endpoint) or is_port(row['startpoint']):
            note = 'port, not held to the tolerance'
        elif abs(difference) > tolerance:
            faults.append(f'{label} {row["check"]}: {endpoint} differs by {difference:+.1f} ps')
        if signoff_start != row['startpoint'] and row['kind'] == 'top':
            note += f'; sign-off from {signoff_start}'
        lines.append(f'{label:14} {row["check"]:5} {row["kind"]:4} {row["slack"]:8.1f} {signoff:8.1f} {difference:+7.1f}  '
                     f'{endpoint}  <-  {row["startpoint"]}  {note.strip("; ")}')
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--flat', type=pathlib.Path, required=True)
    parser.add_argument('--top', type=pathlib.Path, required=True)
    parser.add_argument('--lane', type=pathlib.Path, required=True)
    parser.add_argument('--modes', nargs='+', default=['func', 'lanes_off', 'shift'])
    parser.add_argument('--corners', nargs='+', default=['slow', 'fast'])
    parser.add_argument('--tolerance', type=float, default=1.0)
    parser.add_argument('--out', type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    table = [f'{"mode corner":14} {"check":5} {"kind":4} {"flat":>8} {"sign-off":>8} {"diff":>7}  endpoint  <-  startpoint  note']
    faults = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            label = f'{mode} {corner}'
            rows = read_paths(arguments.flat / f'{mode}.{corner}.paths')
            top = read_signoff(arguments.top / mode / KITS[corner] / 'sta.tsv')
            lane_facts = arguments.lane / mode / KITS[corner] / 'sta.tsv'
            lane = read_signoff(lane_facts) if (arguments.lane / mode).is_dir() else None
            lines, found = compare(rows, top, lane, arguments.tolerance, label)
            table.extend(lines)
            faults.extend(found)
            worst = max((abs(row['slack'] - top[(SIDES[row['check']], row['endpoint'])][0]) for row in rows
                         if row['kind'] == 'top' and not is_port(row['endpoint']) and not is_port(row['startpoint'])
                         and (SIDES[row['check']], row['endpoint']) in top), default=0.0)
            print(f'CORRELATION {label}: {len(rows)} paths, largest difference between registers of the top {worst:.1f} ps')
    arguments.out.write_text('\n'.join(table) + '\n')
    for fault in faults:
        print(f'FAIL flat-correlation: {fault}')
    print(f'flat-correlation: {len(faults)} faults, table in {arguments.out}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
