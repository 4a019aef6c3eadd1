import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common
from common import CORNERS, WAY, WAY_INSTANCES, CannotRun, records

MATCH_LIMIT = 20.0
NUMBER = r"(-?\d+(?:\.\d+)?)"


def stated_insertion(views, corner):
    """The flop and SRAM insertion that the partition's views state for a corner.

    The view writer keeps the model's one clock tree path in the Liberty and states the arrivals at
    flops and SRAM clock pins apart, beside it, as count, min, mean and max in ps from the clock pin.
    """
    liberty = common.existing(views / f"{WAY}_{corner}.lib", f"{corner} Liberty view")
    statement = common.existing(views / f"{WAY}_{corner}.insertion", f"{corner} insertion statement")
    text = statement.read_text()
    stated = {kind: (int(count), float(low), float(mean), float(high))
              for kind, count, low, mean, high in
              records(text, "flop", rf"(flop) (\d+) {NUMBER} {NUMBER} {NUMBER}") +
              records(text, "sram", rf"(sram) (\d+) {NUMBER} {NUMBER} {NUMBER}")}
    source = re.search(r"^#.*from (\S+) at the (\w+) corner", text, re.M)
    if not source or source.group(2) != corner:
        raise CannotRun(f"{statement} does not say that it is the {corner} corner's")

    # The Liberty's own clock tree paths on fclk, for the record
    library = liberty.read_text()
    pin = library.find('pin("fclk")')
    if pin < 0:
        raise CannotRun(f"{liberty} has no fclk pin")
    paths = {}
    for kind in ("min", "max"):
        found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"{NUMBER}\"\)",
                          library[pin:pin + 2000])
        if not found:
            raise CannotRun(f"{liberty} states no {kind}_clock_tree_path on fclk")
        paths[kind] = float(found.group(1))
    return stated, paths, source.group(1), liberty


class ModelInsertion:
    @staticmethod
    def arguments(parser):
        common.flat_arguments(parser)
        parser.add_argument("--views", type=Path, default=common.RESULTS / WAY / "base" / "views",
                            help="the partition's timing views")
        parser.add_argument("--view-source", default="6_final",
                            help="the partition database that the views must be written from")

    @staticmethod
    def run(verdict, args):
        statements = {corner: stated_insertion(args.views, corner) for corner in CORNERS}
        sources = {corner: statement[2] for corner, statement in statements.items()}
        wrong = {corner: source for corner, source in sources.items() if source != f"{args.view_source}.odb"}
        if wrong:
            raise CannotRun(f"the views are written from {', '.join(sorted(set(wrong.values())))}, "
                            f"not {args.view_source}.odb")
        common.flat_inputs(args)
        texts = common.in_parallel([(common.clock_arrivals, (args, corner)) for corner in CORNERS])

        for corner, text in zip(CORNERS, texts):
            common.load_summary(verdict, text, corner, "func")
            stated, paths, source, liberty = statements[corner]
            _, partitions, registers = common.parse_arrivals(text, corner)
            print(f"  {corner}: {liberty.name} from {source}, clock tree path min {paths['min']:.1f} "
                  f"max {paths['max']:.1f} ps")
            print(f"    insertion from the partition clock pin, late, ps: stated against flat")
            worst = 0.0
            print(f"    {'copy':<7} {'kind':<5} {'pins':>11} {'min':>15} {'mean':>15} {'max':>15}")
            for kind in ("flop", "sram"):
                count, low, mean, high = stated[kind]
                print(f"    {'view':<7} {kind:<5} {count:>11} {low:>15.1f} {mean:>15.1f} {high:>15.1f}")
                for instance in WAY_INSTANCES:
                    clock_pin = partitions[instance][1]
                    values = [item[3] - clock_pin for item in registers if item[1] == instance and item[0] == kind]
                    if not values:
                        raise CannotRun(f"{corner}: no {kind} clock pin in {instance}")
                    flat = (min(values), sum(values) / len(values), max(values))
                    errors = [value - reference for value, reference in zip(flat, (low, mean, high))]
                    worst = max([worst] + [abs(error) for error in errors])
                    cells = [f"{value:.1f} ({error:+.1f})" for value, error in zip(flat, errors)]
                    print(f"    {instance:<7} {kind:<5} {len(values):>11} {cells[0]:>15} {cells[1]:>15} {cells[2]:>15}")
                    if len(values) != count:
                        verdict.fail(f"{corner} {instance}: {len(values)} {kind} clock pins, the view states {count}")
                    for label, error in zip(("min", "mean", "max"), errors):
                        if abs(error) > MATCH_LIMIT:
                            verdict.fail(f"{corner} {instance} {kind} {label} insertion is {error:+.1f} ps "
                                         f"off the view's, over {MATCH_LIMIT:g} ps")
            verdict.figure(f"largest flat to view difference, {corner}", worst, "ps")


if __name__ == "__main__":
    common.main("model_insertion", "Flat insertion in each partition copy against its timing view", ModelInsertion)
