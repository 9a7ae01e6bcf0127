# Ports off and registers held in a netlist copy

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "drop_ports.py"
CASES = ROOT / "tests" / "cases" / "ports"


def run(tmp_path, *options, netlist="netlist.v"):
    output = tmp_path / "net.v"
    print(f"drop_ports on {netlist}", *options, flush=True)
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / netlist), str(output), *options],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result, output


def test_bus_output_becomes_wire(tmp_path):
    result, output = run(tmp_path, "--port", "scan_out")
    assert result.returncode == 0
    assert "drop_ports: small.scan_out [1:0] is now a wire" in result.stdout
    text = output.read_text()
    assert "module small(clk, a, y, z, scan_in);" in text
    assert "  wire [1:0] scan_out;" in text
    assert "output [1:0] scan_out" not in text

    # Every line below the declarations stands as it was
    source = (CASES / "netlist.v").read_text()
    assert text.split("wire n1;")[1] == source.split("wire n1;")[1]


def test_one_name_of_a_shared_declaration(tmp_path):
    result, output = run(tmp_path, "--port", "z", "--port", "scan_out")
    assert result.returncode == 0
    text = output.read_text()
    assert "module small(clk, a, y, scan_in);" in text
    assert "  output y;\n  wire z;\n" in text


def test_input_is_refused(tmp_path):
    result, output = run(tmp_path, "--port", "scan_in")
    assert result.returncode == 1
    assert "scan_in of small is an input, and only outputs are dropped" in result.stderr
    assert not output.exists()


def test_unknown_port_is_refused(tmp_path):
    result, output = run(tmp_path, "--port", "scan_enable")
    assert result.returncode == 1
    assert "scan_enable is no port of small" in result.stderr
    assert not output.exists()


def test_several_modules_need_the_top(tmp_path):
    result, output = run(tmp_path, "--port", "scan_out", netlist="two_modules.v")
    assert result.returncode == 1
    assert "2 modules and no --top" in result.stderr

    result, output = run(tmp_path, "--port", "scan_out", "--top", "small", netlist="two_modules.v")
    assert result.returncode == 0
    text = output.read_text()
    assert "module small(a, y);" in text
    assert "  wire scan_out;" in text
    assert "module leaf(a, y);" in text


def test_register_held_at_its_value(tmp_path):
    result, output = run(tmp_path, "--hold", "u_flop=1")
    assert result.returncode == 0
    assert "drop_ports: small.u_flop held at 1 on 1 flip-flops" in result.stdout
    text = output.read_text()
    assert "  assign y = 1'b0;\n" in text
    assert "u_flop" not in text
    assert "output y, z;" in text


def test_ports_and_registers_together(tmp_path):
    result, output = run(tmp_path, "--port", "scan_out", "--hold", "u_flop=0")
    assert result.returncode == 0
    text = output.read_text()
    assert "  wire [1:0] scan_out;" in text
    assert "  assign y = 1'b1;\n" in text


def test_synthesized_register_bits(tmp_path):
    netlist = tmp_path / "bits.v"
    netlist.write_text("""module top(clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  DFFHQNx1_ASAP7_75t_R \\u_x.count[0]$_DFF_P_  (
    .QN(q[0]),
    .CLK(clk),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_R \\u_x.count[1]$_DFFE_PP_  (
    .QN(\\u_x.inverted[1] ),
    .CLK(clk),
    .D(d[1])
  );
  assign q[1] = \\u_x.inverted[1] ;
endmodule
""")
    result, output = run(tmp_path, "--hold", "u_x.count=2", netlist=netlist)
    assert result.returncode == 0
    assert "drop_ports: top.u_x.count held at 2 on 2 flip-flops" in result.stdout
    text = output.read_text()
    assert "  assign q[0] = 1'b1;\n" in text
    assert "  assign \\u_x.inverted[1] = 1'b0;\n" in text
    assert "DFFHQN" not in text


def test_unknown_register_is_refused(tmp_path):
    result, output = run(tmp_path, "--hold", "u_counter=0")
    assert result.returncode == 1
    assert "no flip-flop of register u_counter in small" in result.stderr
    assert not output.exists()


def test_value_wider_than_register_is_refused(tmp_path):
    result, output = run(tmp_path, "--hold", "u_flop=2")
    assert result.returncode == 1
    assert "value 2 of u_flop is wider than its 1 bits" in result.stderr
    assert not output.exists()


def test_cell_without_register_output_is_refused(tmp_path):
    result, output = run(tmp_path, "--hold", "u_inv=0")
    assert result.returncode == 1
    assert "u_inv (INVx1_ASAP7_75t_R) of small has no Q or QN pin" in result.stderr
    assert not output.exists()
