import csv, sys, collections
flat_file, lane_file = sys.argv[1], sys.argv[2]
budgets = {}   # the lane SDC's -max as read in the lane session
groups = {'adc_hg': 'west adc', 'adc_lg': 'west adc', 'phase_rf': 'west phase', 'phase_bucket': 'west phase',
          'rst_core_n': 'reset'}
inputs = 'adc_hg adc_lg phase_rf phase_bucket rst_core_n upd_grant hist_armed op_addr op_charge op_kind op_valid cfg_valid cfg_write cfg_addr cfg_wdata scan_in'.split()
old = {'west adc': 3.9, 'west phase': 5.7, 'reset': 2.5, 'east inputs': 4.35, 'east outputs': 6.5}
def group(port):
    return groups.get(port, 'east inputs' if port in inputs else 'east outputs')
lane = {}
for row in csv.DictReader(open(lane_file)):
    lane[row['leaf']] = row
worst = {}
byport = collections.defaultdict(lambda: [None, None, 0, 0])
for row in csv.DictReader(open(flat_file)):
    port = row['port']; g = group(port)
    other = lane.get(row['leaf'])
    if other is None: sys.exit(f"no lane row for {row['leaf']}")
    if row['time_ns'] == '' or other['time_ns'] == '':
        byport[port][3] += 1
        continue
    flat_rel = float(row['time_ns']) - float(row['reference_ns'])
    lane_rel = float(other['time_ns']) - float(other['reference_ns'])
    if row['kind'] == 'load':
        figure = old[g] + flat_rel - lane_rel
    else:
        figure = old[g] + lane_rel - flat_rel
    entry = byport[port]; entry[2] += 1
    if entry[0] is None or figure > entry[0]:
        entry[0] = figure; entry[1] = f"{row['partition']}/{row['leaf']}"
    if g not in worst or figure > worst[g][0]:
        worst[g] = (figure, port, f"{row['partition']}/{row['leaf']}")
for port, (figure, pin, timed, untimed) in byport.items():
    print(f"{group(port):13s} {port:13s} {'-' if figure is None else f'{figure:.3f}':>7s}  {pin}  timed {timed} untimed {untimed}")
print()
for g, (figure, port, pin) in worst.items():
    print(f"{g:13s} old {old[g]:.2f}  top {figure:.3f}  ({port}, {pin})")
