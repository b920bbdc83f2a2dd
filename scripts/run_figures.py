"""Print one runs.csv line for a layout run: stage reached, slack, overflow, router markers, area and cells."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from size_floorplan import lef_sizes  # noqa: E402

STAGES = [('3_place', 'place'), ('4_cts', 'cts'), ('5_global_route', 'global route')]
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def summary(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0].endswith(('_slow', '_fast')):
            figures[words[0]] = float(words[1])
        elif len(words) >= 2 and words[0] in ('setup', 'hold') and words[1] == 'tns':
            figures[words[0] + '_tns'] = float(words[-1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--name', required=True)
    parser.add_argument('--work', default='build/flow/orfs')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7'))
    args = parser.parse_args()
    reports = os.path.join(args.work, 'reports/asap7/epp/base')
    results = os.path.join(args.work, 'results/asap7/epp/base')
    logs = os.path.join(args.work, 'logs/asap7/epp/base')

    reached, figures = 'floorplan', {}
    for stem, label in STAGES:
        path = os.path.join(reports, stem + '_timing.rpt')
        if os.path.exists(path):
            reached, figures = label, summary(path)

    overflow = ''
    grt_log = os.path.join(logs, '5_1_grt.log')
    if os.path.exists(grt_log):
        found = re.findall(r'(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks', open(grt_log).read())
        overflow = found[-1][1] if found else '0'

    markers = ''
    drc = os.path.join(reports, '5_route_drc.rpt')
    if os.path.exists(drc):
        markers = str(len(re.findall(r'^\s*violation type:', open(drc).read(), re.M)))
        reached = 'detailed route'

    defs = [p for p in (os.path.join(results, n) for n in ('6_final.def', '5_2_route.def', '5_1_grt.def', '4_cts.def', '3_place.def'))
            if os.path.exists(p)]
    cells, area = '', ''
    if defs:
        lefs = glob.glob(os.path.join(args.platform, 'lef', 'asap7sc7p5t_28_*_1x_*.lef'))
        sizes, classes = lef_sizes(lefs)
        text = open(defs[0]).read()
        section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
        masters = re.findall(r'^\s*- \S+ (\S+)', section, re.M)
        logic = [m for m in masters if m in sizes and not PHYSICAL.match(m)]
        cells, area = str(len(logic)), f'{sum(sizes[m] for m in logic):.0f}'

    def slack(key):
        return f'{figures[key]:.1f}' if key in figures else ''

    print(','.join([args.name, reached, slack('setup_slack_slow'), slack('setup_tns'), slack('hold_slack_fast'),
                    slack('setup_slack_fast'), slack('hold_slack_slow'), overflow, markers, area, cells]))


if __name__ == '__main__':
    main()
