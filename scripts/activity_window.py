"""Activity dump of one window of a bench run, for the power of that window."""
from pathlib import Path

MODULE = """`timescale 1ns/1ps
module cmp_activity_window;
  string path;
  real from_ns;
  real to_ns;

  // The cells' ports are one level below the design, so they are dumped too.
  initial begin
    if (!$value$plusargs("window_vcd=%s", path)) $fatal(1, "no +window_vcd");
    if (!$value$plusargs("window_from_ns=%f", from_ns)) $fatal(1, "no +window_from_ns");
    if (!$value$plusargs("window_to_ns=%f", to_ns)) $fatal(1, "no +window_to_ns");
    #(from_ns);
    $dumpfile(path);
    $dumpvars(2, BENCH.dut);
    #(to_ns - from_ns);
    $dumpoff;
  end
endmodule
"""


def write_module(out, bench_top):
    """Writes cmp_activity_window.sv, which dumps the design under the bench's top."""
    (Path(out) / "cmp_activity_window.sv").write_text(MODULE.replace("BENCH", bench_top))


def write_plusargs(out, name, start, end):
    """Writes NAME.plusargs, which start and stop the dump NAME.vcd at the window's bounds."""
    vcd = Path(out) / f"{name}.vcd"
    vcd.unlink(missing_ok=True)
    (Path(out) / f"{name}.plusargs").write_text(
        f"+window_vcd={vcd} +window_from_ns={start:.1f} +window_to_ns={end:.1f}\n")


def trim(vcd):
    """Cuts the dump where it was switched off, so that it ends on the window's last time."""
    size = vcd.stat().st_size
    with open(vcd, "rb+") as dump:
        position = size
        tail = b""
        while position > 0:
            step = min(1 << 20, position)
            position -= step
            dump.seek(position)
            tail = dump.read(step) + tail
            found = tail.rfind(b"\n$dumpoff")
            if found >= 0:
                dump.truncate(position + found + 1)
                return
    raise ValueError(f"{vcd} was never switched off, so its window has no end")
