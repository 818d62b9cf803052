import pytest

import cluster_stream
import harness

SOURCES = ["rtl/opu_clock_gate.sv", "rtl/opu_sync.sv", "rtl/opu_sync_tck.sv", "models/fakeram7_64x256.sv",
           "rtl/opu_sram_64x256.sv", "rtl/opu_fp32_add.sv", "rtl/opu_fp32_sqrt.sv", "rtl/opu_fp32_div.sv",
           "rtl/opu_norm_unit.sv", "rtl/opu_amax_history.sv", "rtl/opu_fabric_in.sv", "rtl/opu_fabric_out.sv",
           "rtl/opu_tap.sv", "rtl/opu_bist_ctrl.sv", "rtl/opu_cluster.sv", "tests/unit/top/opu_part_stand_in.sv",
           "tests/unit/top/opu_cluster_unit_tb.sv"]


@pytest.fixture(scope="module")
def bench():
    stream = cluster_stream.Stream(seed=3, tensors=24)
    inputs = harness.write_vectors("cluster", "inputs.hex", [f"{beat:0320x}" for beat in stream.inputs])
    expected = harness.write_vectors("cluster", "expected.hex", [f"{beat:0320x}" for beat in stream.outputs])
    binary = harness.build("cluster", "opu_cluster_unit_tb", SOURCES)
    arguments = [f"+inputs={inputs}", f"+inputs_count={len(stream.inputs)}", f"+expected={expected}",
                 f"+outputs_count={len(stream.outputs)}"]
    return binary, arguments


def test_full_rate(bench):
    binary, arguments = bench
    output = harness.run(binary, arguments + ["+valid=100", "+ready=100"])
    assert "passes below full rate 0" in output


@pytest.mark.parametrize("valid, ready", [(70, 100), (100, 40), (50, 60), (100, 5)])
def test_back_pressure(bench, valid, ready):
    binary, arguments = bench
    harness.run(binary, arguments + [f"+valid={valid}", f"+ready={ready}"])


@pytest.mark.parametrize("reset_at", [1, 60, 131, 400])
def test_reset_in_traffic(bench, reset_at):
    binary, arguments = bench
    harness.run(binary, arguments + [f"+reset_at={reset_at}", "+valid=90", "+ready=80"])


@pytest.mark.parametrize("plusargs", [["+bist"], ["+bist", "+bist_fault"], ["+bist", "+part_bist_fail"],
                                      ["+bist", "+bist_trst"]])
def test_memory_test(bench, plusargs):
    binary, arguments = bench
    harness.run(binary, arguments + plusargs)


def test_late_acknowledge_fails_the_bound(bench):
    binary, arguments = bench
    with pytest.raises(AssertionError, match="Assertion failed"):
        harness.run(binary, arguments + ["+late_ack"])
