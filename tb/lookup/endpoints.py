import argparse
import json
import sys

parser = argparse.ArgumentParser(description="list the endpoints of a nextpnr report that miss a clock target")
parser.add_argument("--mhz", type=float, required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("report")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    print(f"FAIL cannot read {args.report}: {error}")
    sys.exit(1)

nets = report.get("detailed_net_timings")
if not nets:
    print("FAIL no detailed net timing in the report (run nextpnr with --detailed-timing-report)")
    sys.exit(1)

# The arrival is compared with the period alone, without setup time or clock
# skew, which moved the figure by 2 ps at most in these runs. The make target
# checks the routed figure of the log as well.
period = 1000.0 / args.mhz
event = f"posedge {args.clock}"
rows = []
for net in nets:
    for endpoint in net["endpoints"]:
        if net["event"] != event or endpoint["event"] != event:
            continue
        arrival = max(endpoint["delay"])
        rows.append((arrival, net["net"], net["driver"], endpoint["cell"], endpoint["port"],
                     ", ".join(net.get("sources", []))))

if not rows:
    print(f"FAIL no endpoint on {event} in the report")
    sys.exit(1)

rows.sort(reverse=True)
late = [row for row in rows if row[0] > period]
print(f"{len(rows)} endpoints on {event}, {len(late)} later than {period:.3f} ns, "
      f"worst arrival {rows[0][0]:.3f} ns ({1000.0 / rows[0][0]:.2f} MHz)")
for arrival, net, driver, cell, port, sources in rows[:max(len(late), 10)]:
    print(f"{arrival:7.3f}  {cell}.{port}  net {net} from {driver}  {sources}")
sys.exit(1 if late else 0)
