"""GEM lead sweep: for each lead, how many synchronizer outcomes of the model align a steady stream.

Usage: lead_sweep.py [--model path/to/sora_model.py] [first last step]
"""
import argparse
import importlib.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases


def load_model(path):
    spec = importlib.util.spec_from_file_location('sweep_model', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def stream(model, lead):
    """An orbit of 20 crossings with identity copads and both markers on the same crossings, the clk_gem
    edge of each word `lead` clk_core cycles before E(M). Returns the LCT count of crossings 100 to 159
    for each synchronizer outcome."""
    stim = gen_cases.Stimulus('lead', seed=5)
    tables = gen_cases.Tables(stim.rng)
    identity = gen_cases.Identity(tables, stim.rng)
    orbit = 20
    gen_cases.start(stim)
    stim.packet(gen_cases.register_write(gen_cases.REG_ORBIT_LENGTH, orbit))
    stim.packet(gen_cases.register_write(gen_cases.REG_MATCH_WINDOW, 2))
    identity.write(stim)
    gen_cases.orbit_bc0(stim, orbit, 40, 160)
    identity.fill(stim, range(stim.next_bunch(), 164))

    # GEM row of bunch 0 and the first clk_gem edge that give the lead
    edge_time = model.core_time(stim.base_row + 1)
    bunch_zero = edge_time - lead * model.CORE_PERIOD_PS
    row = 0
    while bunch_zero - model.GEM_PERIOD_PS * (row + 1) > 12000:
        row += 1
    stim.gem_first = int(bunch_zero - model.GEM_PERIOD_PS * (row + 1))
    stim.gem_row_zero = lambda: row

    while stim.next_bunch() < 160:
        stim.crossing()
    stim.run(14)
    core_rows, gem_rows = stim.rows()
    counts = []
    for run in model.cdc_runs(core_rows, gem_rows, stim.gem_first):
        counts.append(sum(1 for bunch in range(100, 160)
                          if run.outputs[stim.output_row(bunch)][0] & 0x80000000))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), 'sora_model.py'))
    parser.add_argument('range', nargs='*', type=float, default=[6.125, 17.875, 0.25])
    args = parser.parse_args()
    model = load_model(args.model)
    gen_cases.model = model
    first, last, step = args.range
    print('lead_cycles  outcomes  aligned  partly  none')
    lead = first
    while lead <= last + 1e-9:
        counts = stream(model, lead)
        full = sum(1 for count in counts if count == 60)
        empty = sum(1 for count in counts if count == 0)
        print('%11.3f  %8d  %7d  %6d  %4d' % (lead, len(counts), full, len(counts) - full - empty, empty))
        lead += step


if __name__ == '__main__':
    main()
