import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common
from common import CORNERS, WAY_INSTANCES

INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0


class FlatClock:
    @staticmethod
    def arguments(parser):
        common.flat_arguments(parser)

    @staticmethod
    def run(verdict, args):
        common.flat_inputs(args)
        texts = common.in_parallel([(common.clock_arrivals, (args, corner)) for corner in CORNERS])

        for corner, text in zip(CORNERS, texts):
            common.load_summary(verdict, text, corner, "func")
            (port_late, _), partitions, registers = common.parse_arrivals(text, corner)
            others = [pin for kind, _, pin, _, _ in registers if kind == "other"]
            if others:
                raise common.CannotRun(f"{corner}: {len(others)} register clock pins of cells that are neither "
                                       f"flops nor SRAMs (first {others[0]})")
            flops = [item for item in registers if item[0] == "flop"]
            srams = [item for item in registers if item[0] == "sram"]
            if not flops or not srams:
                raise common.CannotRun(f"{corner}: {len(flops)} flop and {len(srams)} SRAM clock pins")
            expected = {"top"} | set(WAY_INSTANCES)
            if {item[1] for item in flops} != expected:
                raise common.CannotRun(f"{corner}: flops found in {sorted({item[1] for item in flops})} only")

            # ARRIVALS BY LEVEL
            print(f"  {corner}: late arrival of the rising edge from the fclk port (ps)")
            print(f"    {'level':<8} {'flops':>6} {'SRAMs':>6} {'min':>8} {'mean':>8} {'max':>8} {'clock pin':>10}")
            for name in ["top"] + WAY_INSTANCES:
                values = [item[3] for item in registers if item[1] == name]
                counts = [sum(1 for item in registers if item[1] == name and item[0] == kind) for kind in ("flop", "sram")]
                pin = f"{partitions[name][1]:.1f}" if name in partitions else f"{port_late:.1f}"
                print(f"    {name:<8} {counts[0]:>6} {counts[1]:>6} {min(values):>8.1f} "
                      f"{sum(values) / len(values):>8.1f} {max(values):>8.1f} {pin:>10}")

            # INSERTION AND SKEW
            latest = max(registers, key=lambda item: item[3])
            earliest = min(registers, key=lambda item: item[3])
            verdict.at_most(f"clock insertion max, {corner}", latest[3], INSERTION_LIMIT, "ps")
            print(f"    at {latest[2]}")
            verdict.at_most(f"clock skew (max - min arrival), {corner}", latest[3] - earliest[3], SKEW_LIMIT, "ps")
            print(f"    earliest at {earliest[2]} ({earliest[3]:.1f} ps)")
            for kind, group in (("flops", flops), ("SRAMs", srams)):
                values = [item[3] for item in group]
                verdict.figure(f"{kind} min / max, {corner}", f"{min(values):.1f} / {max(values):.1f}", "ps")


if __name__ == "__main__":
    common.main("flat_clock", "Flat clock insertion and skew at every flop and SRAM clock pin", FlatClock)
