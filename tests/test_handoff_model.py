"""Timing model and its comparison with flat timing, end to end on a tiny block

The tiny block (tests/cases/handoff) is measured by the static timer, written as a Liberty model,
put into the comparison's context and timed flat and through the model, as the hand-off does for
the routed block. The comparison must pass on the model as written, and fail once one arc of the
model is shifted. The unit tests below check the comparison's bar and the SPEF tools on small inputs.
"""

import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases', 'handoff')
SCRIPTS = os.path.join(ROOT, 'scripts')
sys.path.insert(0, SCRIPTS)

import handoff_compare  # noqa: E402

PLATFORM = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
LIB_DIR = os.path.join(PLATFORM, 'lib', 'NLDM')
BUFFERS = os.path.join(LIB_DIR, 'asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz')
REGISTERS = os.path.join(LIB_DIR, 'asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib')
STA = os.environ.get('STA_EXE', 'sta')


def run(command, env=None, expect=0):
    result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if expect is not None and result.returncode != expect:
        raise AssertionError('%s exited %d, not %d:\n%s' % (' '.join(command), result.returncode, expect,
                                                            result.stdout[-3000:]))
    return result


def sta(script, settings):
    env = dict(os.environ)
    env.update(settings)
    run([STA, '-no_init', '-no_splash', '-exit', script], env=env)


def model_chain(work):
    """Measure and write the tiny block's model; return the paths the comparison needs."""
    seq = os.path.join(work, 'seq.lib')
    run([sys.executable, os.path.join(SCRIPTS, 'icg_liberty.py'), '--lib', REGISTERS, '--out', seq])
    libs = '%s %s' % (BUFFERS, seq)
    spef = os.path.join(CASES, 'tiny.spef')
    outputs = os.path.join(work, 'outputs.spef')
    run([sys.executable, os.path.join(SCRIPTS, 'handoff_spef.py'), '--spef', spef, '--nets-of', 'output', '--out', outputs])
    measured = os.path.join(work, 'measured.txt')
    parts = []
    for part in ('inputs', 'outputs'):
        out = os.path.join(work, 'measured_%s.txt' % part)
        sta(os.path.join(ROOT, 'flow', 'handoff_model.tcl'), {
            'PART': part, 'MODULE': 'tiny', 'CORNER_LIBS': libs, 'NETLIST': os.path.join(CASES, 'tiny.v'),
            'SPEF': spef, 'OUTPUT_SPEF': outputs, 'STANDALONE_SDC': os.path.join(CASES, 'tiny_standalone.sdc'),
            'FREE': '', 'WORK_SDC': os.path.join(work, 'model_%s.sdc' % part), 'CLOCK_SLEWS': '5 20 40',
            'INPUT_SLEWS': '5 20 40 80', 'OUTPUT_LOADS': '0.5 1 2 4 8 16', 'OUT': out})
        parts.append(open(out).read())
    open(measured, 'w').write(''.join(parts))
    lib = os.path.join(work, 'tiny.lib')
    run([sys.executable, os.path.join(SCRIPTS, 'handoff_liberty.py'), '--measurements', measured, '--netlist',
         os.path.join(CASES, 'tiny.v'), '--module', 'tiny', '--library', 'tiny_ss', '--kit-lib', REGISTERS, '--out', lib])
    context = os.path.join(work, 'context')
    os.makedirs(context)
    run([sys.executable, os.path.join(SCRIPTS, 'handoff_context.py'), '--netlist', os.path.join(CASES, 'tiny.v'),
         '--module', 'tiny', '--sdc', os.path.join(CASES, 'tiny_standalone.sdc'),
         '--out-model-verilog', os.path.join(context, 'model.v'), '--out-flat-verilog', os.path.join(context, 'flat.v'),
         '--out-sdc', os.path.join(context, 'context.sdc'), '--out-ports', os.path.join(context, 'ports.txt')])
    return libs, lib, context


def compare(work, libs, lib, context):
    """Time the context flat and through the model at two load variants; return the comparison's result."""
    flat_lines = []
    model_lines = []
    for variant, loads in (('low', (2, 2)), ('high', (12, 12))):
        spef = os.path.join(context, 'flat_%s.spef' % variant)
        run([sys.executable, os.path.join(SCRIPTS, 'handoff_spef.py'), '--spef', os.path.join(CASES, 'tiny.spef'),
             '--ports', os.path.join(context, 'ports.txt'), '--design', 'tiny_context', '--input-load', str(loads[0]),
             '--output-load', str(loads[1]), '--out', spef])
        for view, lines in (('flat', flat_lines), ('model', model_lines)):
            out = os.path.join(context, '%s_%s.txt' % (view, variant))
            sta(os.path.join(ROOT, 'flow', 'handoff_compare.tcl'), {
                'VIEW': view, 'VARIANT': '%s %s %s' % (variant, loads[0], loads[1]), 'MODULE': 'tiny',
                'CONTEXT_TOP': 'tiny_context', 'CORNER_LIBS': libs, 'CONTEXT_FLAT_V': os.path.join(context, 'flat.v'),
                'CONTEXT_MODEL_V': os.path.join(context, 'model.v'), 'CONTEXT_SPEF': spef, 'MODEL_LIB': lib,
                'CONTEXT_SDC': os.path.join(context, 'context.sdc'), 'PORTS': os.path.join(context, 'ports.txt'),
                'OUT': out})
            lines.extend(open(out).read().splitlines())
    flat = os.path.join(work, 'flat.txt')
    model = os.path.join(work, 'model.txt')
    open(flat, 'w').write('\n'.join(flat_lines) + '\n')
    open(model, 'w').write('\n'.join(model_lines) + '\n')
    return run([sys.executable, os.path.join(SCRIPTS, 'handoff_compare.py'), '--flat', flat, '--model', model,
                '--label', 'tiny'], expect=None)


def test_model_agrees_with_flat_and_a_shifted_arc_fails(tmp_path):
    work = str(tmp_path)
    libs, lib, context = model_chain(work)
    text = open(lib).read()
    assert 'setup_rising' in text and 'hold_rising' in text and 'rising_edge' in text
    assert 'min_clock_tree_path' in text and 'max_clock_tree_path' in text
    assert 'timing_type : combinational;' in text and 'related_pin : "e";' in text

    passed = compare(work, libs, lib, context)
    assert passed.returncode == 0, passed.stdout
    assert 'check: tiny: every port within' in passed.stdout

    # One arc shifted: the setup of d[0] 10 ps smaller, so the model reads 10 ps optimistic there
    start = text.index('pin ("d[0]")')
    arc = text.index('timing_type : setup_rising;', start)
    table = text.index('values (', arc)
    end = text.index(');', table)
    shifted = re.sub(r'-?\d+\.\d+', lambda match: '%.3f' % (float(match.group(0)) - 10.0), text[table:end])
    bad = os.path.join(work, 'shifted.lib')
    open(bad, 'w').write(text[:table] + shifted + text[end:])
    failed = compare(work, libs, bad, context)
    assert failed.returncode == 1, failed.stdout
    assert re.search(r'check: tiny: \w+ d\[0\] setup: .* optimistic', failed.stdout), failed.stdout


def test_bar_of_the_comparison(tmp_path):
    flat = tmp_path / 'flat.txt'
    model = tmp_path / 'model.txt'
    flat.write_text('low a input 100.0 50.0\nlow b output 200.0 60.0\nlow c input none none\n')
    model.write_text('low a input 101.5 46.0\nlow b output 198.0 60.5\nlow c input none none\n')
    rows, faults = handoff_compare.compare(handoff_compare.read_slacks(str(flat)),
                                           handoff_compare.read_slacks(str(model)), 5.0, 2.0)
    assert faults == []
    model.write_text('low a input 102.5 46.0\nlow b output 194.0 60.5\nlow c input none 3.0\n')
    rows, faults = handoff_compare.compare(handoff_compare.read_slacks(str(flat)),
                                           handoff_compare.read_slacks(str(model)), 5.0, 2.0)
    assert len(faults) == 3
    assert any('a setup' in fault and 'optimistic' in fault for fault in faults)
    assert any('b setup' in fault and 'from flat' in fault for fault in faults)
    assert any('c hold' in fault and 'model view only' in fault for fault in faults)


def test_comparison_refuses_a_missing_port_and_a_bad_line(tmp_path):
    flat = tmp_path / 'flat.txt'
    model = tmp_path / 'model.txt'
    flat.write_text('low a input 100.0 50.0\nlow b input 1.0 1.0\n')
    model.write_text('low a input 100.0 50.0\n')
    rows, faults = handoff_compare.compare(handoff_compare.read_slacks(str(flat)),
                                           handoff_compare.read_slacks(str(model)), 5.0, 2.0)
    assert faults == ['low b is in the flat view only']
    model.write_text('low a input 100.0 fifty\n')
    with pytest.raises(SystemExit):
        handoff_compare.read_slacks(str(model))


def test_icg_copy_blanks_only_the_clock_arc_condition(tmp_path):
    source = tmp_path / 'seq.lib'
    source.write_text('\n'.join([
        'cell (ICG) {', '  pin (GCLK) {', '    timing () {', '      related_pin : "CLK";',
        '      timing_type : combinational_fall;', '      when : "(ENA) + (!ENA * SE)";', '      cell_fall (t) {',
        '      }', '    }', '    internal_power () {', '      when : "(ENA) + (!ENA * SE)";', '    }', '  }', '}', '']))
    out = tmp_path / 'copy.lib'
    result = run([sys.executable, os.path.join(SCRIPTS, 'icg_liberty.py'), '--lib', str(source), '--out', str(out)])
    assert '1 clock-gate arc' in result.stdout
    lines = out.read_text().split('\n')
    assert lines[5].strip() == ''
    assert lines[10].strip() == 'when : "(ENA) + (!ENA * SE)";'


def test_spef_stitch_puts_the_context_pins_on_the_port_nodes(tmp_path):
    ports = tmp_path / 'ports.txt'
    ports.write_text('d[0] input clk timed in_d_0_ ctx_w_d_0_ ctx_drive_0/Y\n'
                     'd[1] input clk timed in_d_1_ ctx_w_d_1_ ctx_drive_1/Y\n'
                     'q[0] output clk timed ctx_capture_2/D ctx_w_q_0_ ctx_capture_2/D\n'
                     'q[1] output clk timed ctx_capture_3/D ctx_w_q_1_ ctx_capture_3/D\n')
    out = tmp_path / 'flat.spef'
    run([sys.executable, os.path.join(SCRIPTS, 'handoff_spef.py'), '--spef', os.path.join(CASES, 'tiny.spef'),
         '--ports', str(ports), '--design', 'tiny_context', '--input-load', '2', '--output-load', '3', '--out', str(out)])
    text = out.read_text()
    assert '*I ctx_drive_0:Y O' in text and '*I ctx_capture_2:D I' in text
    assert '1 ctx_drive_0:Y ctx_drive_0:Y' not in text
    assert '1 ctx_drive_0:Y d[0]:1 400' in text
    assert '3 ctx_drive_0:Y 0.002' in text and '4 ctx_capture_2:D 0.003' in text
    assert '*P d[0]' not in text and '\nd[0] I' not in text and '\nclk I' in text
    ports.write_text(ports.read_text() + 'w input clk timed in_w ctx_w_w ctx_drive_4/Y\n')
    result = run([sys.executable, os.path.join(SCRIPTS, 'handoff_spef.py'), '--spef', os.path.join(CASES, 'tiny.spef'),
                  '--ports', str(ports), '--design', 'tiny_context', '--input-load', '2', '--output-load', '3',
                  '--out', str(out)], expect=1)
    assert 'have no net' in result.stdout


def test_spef_compare_tells_changed_from_unchanged_nets(tmp_path):
    before = tmp_path / 'before.spef'
    after = tmp_path / 'after.spef'
    changed = tmp_path / 'changed.txt'
    header = open(os.path.join(CASES, 'tiny.spef')).read().split('*D_NET')[0]
    nets = '*D_NET %s\n*CONN\n*CAP\n1 a:1 %s\n2 a:1 b:1 %s\n*RES\n1 a:1 a:2 %s\n*END\n\n*D_NET b %s\n*CONN\n*CAP\n1 b:1 %s\n*RES\n1 b:1 b:2 %s\n*END\n'
    before.write_text(header + nets % ('a 0.003', '0.002', '0.001', '10', '0.001', '0.001', '5'))
    after.write_text(header + nets % ('a 0.003', '0.002', '0.001', '10', '0.0012', '0.0012', '5'))
    changed.write_text('')
    command = [sys.executable, os.path.join(SCRIPTS, 'spef_compare.py'), '--before', str(before), '--after', str(after),
               '--changed', str(changed)]
    result = run(command + ['--exact'], expect=1)
    assert 'net b capacitance' in result.stdout
    result = run(command, expect=0)
    assert 'capacitance differs on 2 nets, 0 of them coupled' in result.stdout or 'differs on 1 nets' in result.stdout
    changed.write_text('a\n')
    result = run(command, expect=0)
    assert 'capacitance differs on 1 nets, 1 of them coupled to a changed net' in result.stdout
    result = run(command + ['--exact'], expect=1)
    after.write_text(header + nets % ('a 0.003', '0.002', '0.001', '10', '0.001', '0.001', '6'))
    result = run(command, expect=1)
    assert 'net b resistance 5 -> 6' in result.stdout
