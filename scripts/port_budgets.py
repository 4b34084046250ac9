"""Port budgets of a sign-off configuration and its includes, one line each (ns)."""
import sys
import tomllib


def ports(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    found = []
    for name in included:
        found += ports(name)
    return found + config.get("timing", {}).get("port", [])


def main():
    lines = 0
    for entry in ports(sys.argv[1]):
        modes = ",".join(entry.get("modes", ["*"]))
        for direction in ("input", "output"):
            if f"{direction}_ns" in entry:
                low, high = entry[f"{direction}_ns"]
                print(entry["name"], direction, modes, low, high)
                lines += 1
    if not lines:
        sys.exit(f"port_budgets: no port budget in {sys.argv[1]}")


if __name__ == "__main__":
    main()
