#!/usr/bin/env python3
"""Four-state run of the top from an unknown state: control outputs through and after both resets."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

# Register offsets read after the idle time, two of them refused
READS = [
    (0x000, "ID"),
    (0x004, "CTRL"),
    (0x008, "STATUS"),
    (0x00C, "PSET"),
    (0x010, "FLAGS"),
    (0x014, "TROW"),
    (0x018, "TCMD"),
    (0x01C, "no register"),
    (0x020, "STAGE[0]"),
    (0x078, "MOD[7]"),
    (0x07C, "BARRETT[7]"),
    (0x088, "OUTCOUNT from release 1.2"),
    (0x08C, "STALLCOUNT from release 1.2"),
    (0x002, "not aligned"),
]

PORTS = [
    "clk", "rst_n", "in_valid", "in_ready", "in_data", "out_valid", "out_ready", "out_data",
    "apb_pclk", "apb_presetn", "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata",
    "apb_prdata", "apb_pready", "apb_pslverr", "scan_en", "scan_in", "scan_out",
]

BENCH = """\
`timescale 1ns/1ps
module xcheck_tb;

  localparam int RESET_CYCLES     = 16;
  localparam int APB_RESET_CYCLES = 4;
  localparam int LAG              = 4;
  localparam int IDLE_CYCLES      = {idle};
  localparam int APB_TIMEOUT      = 64;
  localparam int SHOWN            = 10;

  logic         clk         = 1'b0;
  logic         apb_pclk    = 1'b0;
  logic         rst_n       = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         in_valid    = 1'b0;
  logic [111:0] in_data     = 'x;
  logic         out_ready   = 1'b0;
  logic [11:0]  apb_paddr   = 'x;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = 'x;
  logic         scan_en     = 1'b0;
  logic [8:0]   scan_in     = '0;
  wire          in_ready;
  wire          out_valid;
  wire  [55:0]  out_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [8:0]   scan_out;

  int core_edges = 0;
  int apb_edges  = 0;
  bit core_open  = 1'b0;
  bit apb_open   = 1'b0;
  int samples    = 0;
  int unknown    = 0;
  int read_faults = 0;
  realtime core_release;
  realtime apb_release;
  realtime unknown_until [string];

  sru dut (
{connections}
  );

  always #0.5 clk = ~clk;

  initial begin
    #0.23;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // Outputs as the neighbours sample them, just ahead of each rising edge
  clocking core_side @(posedge clk);
    input in_ready, out_valid;
  endclocking

  clocking apb_side @(posedge apb_pclk);
    input apb_pready, apb_pslverr, apb_prdata;
  endclocking

  task automatic look(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= SHOWN) begin
        $display("xcheck: %s is %b at %0.2f ns", name, value, $realtime);
      end
    end
  endtask

  // Before the checks start, only the last unknown sample is noted.
  task automatic note(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_until[name] = $realtime;
    end
  endtask

  // Edges count from time zero, where both resets are already low, so that
  // an output still unknown in the last cycles of a reset is caught too.
  always @(core_side) begin
    core_edges++;
    core_open = core_edges > LAG;
    if (core_open) begin
      look("in_ready", core_side.in_ready);
      look("out_valid", core_side.out_valid);
    end else begin
      note("in_ready", core_side.in_ready);
      note("out_valid", core_side.out_valid);
    end
  end

  always @(apb_side) begin
    apb_edges++;
    apb_open = apb_edges > LAG;
    if (apb_open) begin
      look("apb_pready", apb_side.apb_pready);
      look("apb_pslverr", apb_side.apb_pslverr);
    end else begin
      note("apb_pready", apb_side.apb_pready);
      note("apb_pslverr", apb_side.apb_pslverr);
    end
  end

  task automatic apb_read(input logic [11:0] address, input string name);
    int waited;
    @(posedge apb_pclk);
    #1;
    apb_paddr   = address;
    apb_pwrite  = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(apb_side);
      waited++;
    end while (apb_side.apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_side.apb_pready !== 1'b1) begin
      read_faults++;
      $display("xcheck: read of 0x%03h (%s) has no answer after %0d cycles", address, name, waited);
    end else if (apb_side.apb_pslverr === 1'b0 && $isunknown(apb_side.apb_prdata)) begin
      read_faults++;
      $display("xcheck: read of 0x%03h (%s) returns %h", address, name, apb_side.apb_prdata);
    end else begin
      $display("xcheck: read of 0x%03h (%s): %h, PSLVERR %b", address, name, apb_side.apb_prdata,
               apb_side.apb_pslverr);
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 'x;
  endtask

  // The RTL's assertions are armed before any reset has reached the
  // registers, so they stay off until both resets have acted.
  initial begin
    $assertoff;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1 rst_n = 1'b1;
        core_release = $realtime;
      end
      begin
        fork
          repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
          repeat (RESET_CYCLES) @(posedge clk);
        join
        #0.1 apb_presetn = 1'b1;
        apb_release = $realtime;
      end
    join
    wait (core_open && apb_open);
    $asserton;
    $display("xcheck: rst_n rose at %0.2f ns, apb_presetn at %0.2f ns, all outputs checked from %0.2f ns",
             core_release, apb_release, $realtime);
    foreach (unknown_until[name]) begin
      $display("xcheck: %s was last unknown at the edge of %0.2f ns", name, unknown_until[name]);
    end

    // The sink stalls for the first half of the idle time, so that an
    // unknown out_valid is held rather than cleared by out_ready.
    repeat (IDLE_CYCLES / 2) @(posedge clk);
    #0.1 out_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);
{reads}
    repeat (100) @(posedge clk);

    $display("xcheck: %0d samples of the control outputs, %0d unknown", samples, unknown);
    $display("xcheck: %0d reads, %0d without an answer or with unknown data", {read_count}, read_faults);
    if (samples > 0 && unknown == 0 && read_faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("xcheck: the run did not end in 100 us");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
"""


def bench(idle_cycles):
    connections = ",\n".join(f"    .{name:<11} ({name})" for name in PORTS)
    reads = "\n".join(f"    apb_read(12'h{address:03x}, \"{name}\");" for address, name in READS)
    return BENCH.format(idle=idle_cycles, connections=connections, reads=reads, read_count=len(READS))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="*", default=[], help="RTL and models, in compile order")
    parser.add_argument("--netlists", nargs="*", default=[], help="gate-level netlists of the top and the tile")
    parser.add_argument("--cells", help="the kit's cell models (default: the platform's verilog/stdcell)")
    parser.add_argument("--work", required=True, help="folder for the testbench and the log")
    parser.add_argument("--simulator", required=True, help="command that takes a file list and a top")
    parser.add_argument("--idle-cycles", type=int, default=400)
    args = parser.parse_args()

    missing = [path for path in args.sources + args.netlists if not os.path.isfile(path)]
    if missing:
        sys.exit(f"xcheck: can't read {', '.join(missing)}")
    if not args.sources and not args.netlists:
        sys.exit("xcheck: no design given")

    # The kit's models cover RVT cells alone, so netlist copies take the RVT
    # twin of every LVT and SLVT cell. The clock gate in the RTL needs them too.
    cells = args.cells or os.path.join(
        os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "verilog", "stdcell")
    cell_models = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*_RVT_TT_*.v")))
    cell_models.append(os.path.join(cells, "empty.v"))
    if len(cell_models) < 2 or not all(os.path.exists(path) for path in cell_models):
        sys.exit(f"xcheck: no cell models in {cells}")

    os.makedirs(args.work, exist_ok=True)
    copies = []
    for index, path in enumerate(args.netlists):
        text = open(path).read()
        text = re.sub(r"^(\s*\w+?_ASAP7_75t_)(SL|L)(\s)", r"\1R\3", text, flags=re.M)
        copy = os.path.join(args.work, f"netlist_{index}.v")
        open(copy, "w").write(text)
        copies.append(copy)

    testbench = os.path.join(args.work, "xcheck_tb.sv")
    open(testbench, "w").write(bench(args.idle_cycles))
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as files:
        design = [os.path.abspath(path) for path in args.sources] + copies
        files.write("\n".join(cell_models + design + [testbench]) + "\n")

    command = shlex.split(args.simulator) + [file_list, "xcheck_tb"]
    log = os.path.join(args.work, "simulation.log")
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"xcheck: the simulator did not start: {error}")
    open(log, "w").write(run.stdout + run.stderr)

    for line in run.stdout.splitlines():
        if line.startswith("xcheck:"):
            print(line)
    passed = run.returncode == 0 and re.search(r"^XCHECK PASS$", run.stdout, re.M)
    if not passed:
        if not re.search(r"^XCHECK (PASS|FAIL)$", run.stdout, re.M):
            print(f"FAIL the simulation did not finish (exit {run.returncode}), see {log}")
        elif run.returncode != 0:
            print(f"FAIL the simulator exited with {run.returncode}, see {log}")
    print(f"xcheck: {'passes' if passed else 'fails'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
