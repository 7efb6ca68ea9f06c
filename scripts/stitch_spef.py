#!/usr/bin/env python3
"""Joins the top's and the partitions' parasitics of every net that crosses a partition boundary.

OpenSTA keeps one parasitic network for each top-level net, so of a net that crosses a partition's edge
it times only the part from one of the two files, and lists its driver as partially annotated. Here the
top's wire and each partition's wire are joined at a node where the partition pin was. Coupling
capacitance is taken to ground, as OpenSTA does by default.
"""
import argparse
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT")


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.caps = []
        self.res = []


def read_spef(path, wanted):
    """Header fields and the nets for which wanted(net, delimiter) is true, with mapped names resolved."""
    header = {"*DIVIDER": "/", "*DELIMITER": ":", "*DESIGN": '"unnamed"'}
    names = {}
    nets = {}
    section = None
    net = None

    def resolve(token):
        if token.startswith("*") and len(token) > 1 and token[1].isdigit():
            key, colon, rest = token.partition(header["*DELIMITER"])
            if key not in names:
                raise SpefError(f"{path}: unmapped name {key}")
            return names[key] + colon + rest
        return token

    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if net is None:
                if key in ("*DIVIDER", "*DELIMITER", "*DESIGN") and len(words) > 1:
                    header[key] = words[1]
                elif key in UNITS:
                    header[key] = " ".join(words[1:])
                elif key == "*NAME_MAP":
                    section = "map"
                elif section == "map" and len(key) > 1 and key[1].isdigit():
                    # map entries are '*N name', so they are read ahead of the other starred keywords
                    if len(words) != 2:
                        raise SpefError(f"{path} line {number}: unread name map entry {line.strip()!r}")
                    names[key] = words[1]
                elif key == "*D_NET":
                    net = Net(resolve(words[1]), float(words[2]))
                    section = None
                elif key.startswith("*"):
                    section = None
                continue
            if key == "*END":
                if wanted(net, header["*DELIMITER"]):
                    nets[net.name] = net
                net = None
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif section == "*CONN" and key in ("*P", "*I"):
                net.conns.append((key, resolve(words[1]), words[2], words[3:]))
            elif section == "*CAP":
                if len(words) == 3:
                    net.caps.append((resolve(words[1]), float(words[2])))
                elif len(words) == 4:
                    # a coupling capacitance names the nodes of both nets in either order: it is taken to
                    # ground on the node of this net
                    pins = {name for _, name, *_ in net.conns}
                    own = [node for node in (resolve(words[1]), resolve(words[2]))
                           if node in pins or node.startswith(net.name + header["*DELIMITER"])]
                    if not own:
                        raise SpefError(f"{path} line {number}: coupling capacitance on no node of {net.name}")
                    net.caps.append((own[0], float(words[3])))
                else:
                    raise SpefError(f"{path} line {number}: unread capacitance {line.strip()!r}")
            elif section == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path} line {number}: unread resistance {line.strip()!r}")
                net.res.append((resolve(words[1]), resolve(words[2]), float(words[3])))
            elif section != "*INDUC":
                raise SpefError(f"{path} line {number}: unread line {line.strip()!r}")
    if net is not None:
        raise SpefError(f"{path} ends inside the net {net.name}")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_spef")
    parser.add_argument("partition_spef")
    parser.add_argument("instances", help="partition instances, separated by commas")
    parser.add_argument("output")
    arguments = parser.parse_args()
    instances = set(arguments.instances.split(","))

    def partition_pin(name, delimiter):
        instance, colon, port = name.partition(delimiter)
        return (instance, port) if colon and instance in instances else None

    try:
        partition_header, partition_nets = read_spef(
            arguments.partition_spef, lambda net, _: any(kind == "*P" for kind, *_ in net.conns))
        top_header, top_nets = read_spef(
            arguments.top_spef,
            lambda net, delimiter: any(kind == "*I" and partition_pin(name, delimiter) for kind, name, *_ in net.conns))
        for unit in UNITS:
            if top_header.get(unit) != partition_header.get(unit):
                raise SpefError(f"{unit} differs: {top_header.get(unit)} in the top, {partition_header.get(unit)} in the partition")
        if partition_header["*DELIMITER"] != top_header["*DELIMITER"]:
            raise SpefError("the two files use different delimiters")
    except (OSError, ValueError, SpefError) as error:
        print(f"stitch_spef: {error}", file=sys.stderr)
        return 1
    delimiter = top_header["*DELIMITER"]
    divider = top_header["*DIVIDER"]

    # each partition port's net, by port name
    port_nets = {}
    for net in partition_nets.values():
        ports = [name for kind, name, *_ in net.conns if kind == "*P"]
        if len(ports) > 1:
            print(f"stitch_spef: the partition's net {net.name} joins the ports {ports}", file=sys.stderr)
            return 1
        port_nets[ports[0]] = net

    joined = 0
    with open(arguments.output, "w") as out:
        out.write(f'*SPEF "ieee 1481-1999"\n*DESIGN {top_header["*DESIGN"]}\n*DATE ""\n*VENDOR ""\n')
        out.write('*PROGRAM "scripts/stitch_spef.py"\n*VERSION "1"\n*DESIGN_FLOW "NAME_SCOPE LOCAL"\n')
        out.write(f"*DIVIDER {divider}\n*DELIMITER {delimiter}\n*BUS_DELIMITER []\n")
        for unit in UNITS:
            out.write(f"{unit} {top_header[unit]}\n")
        out.write("*L_UNIT 1 HENRY\n\n")
        for top in top_nets.values():
            numbers = [int(node.rpartition(delimiter)[2]) for node, _ in top.caps
                       if node.startswith(top.name + delimiter) and node.rpartition(delimiter)[2].isdigit()]
            fresh = iter(range(max(numbers, default=0) + 1, sys.maxsize))
            junctions = {}
            conns = []
            for kind, name, direction, rest in top.conns:
                if kind == "*I" and partition_pin(name, delimiter):
                    junctions[name] = f"{top.name}{delimiter}{next(fresh)}"
                else:
                    conns.append(" ".join([kind, name, direction, *rest]))
            caps = [(junctions.get(node, node), value) for node, value in top.caps]
            res = [(junctions.get(one, one), junctions.get(two, two), value) for one, two, value in top.res]
            total = top.total
            for pin, junction in junctions.items():
                instance, port = partition_pin(pin, delimiter)
                part = port_nets.get(port)
                if part is None:
                    continue
                nodes = {}

                def node(name):
                    if name == port:
                        return junction
                    if name not in nodes:
                        inner, _, tail = name.rpartition(delimiter)
                        nodes[name] = (f"{top.name}{delimiter}{next(fresh)}" if inner == part.name
                                       else f"{instance}{divider}{name}")
                    return nodes[name]

                for kind, name, direction, rest in part.conns:
                    if kind == "*I":
                        conns.append(" ".join(["*I", node(name), direction, *rest]))
                caps += [(node(name), value) for name, value in part.caps]
                res += [(node(one), node(two), value) for one, two, value in part.res]
                total += part.total
            joined += 1
            out.write(f"*D_NET {top.name} {total:g}\n*CONN\n")
            out.write("".join(f"{conn}\n" for conn in conns))
            out.write("*CAP\n")
            out.write("".join(f"{index} {name} {value:g}\n" for index, (name, value) in enumerate(caps, 1)))
            out.write("*RES\n")
            out.write("".join(f"{index} {one} {two} {value:g}\n" for index, (one, two, value) in enumerate(res, 1)))
            out.write("*END\n\n")
    print(f"stitch_spef: {joined} nets joined across {len(instances)} partition instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
