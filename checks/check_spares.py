#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCK_PIN = 'CLK'
# Clock gates have a clock pin too, and are told apart by their gated clock output.
GATED_CLOCK_PIN = 'GCLK'
PLACES = ('centre', 'top', 'above')
SHOWN = 20
PORT = '<port>'
ASSIGN = '<assign>'


class InputError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError('%s is missing or empty' % path)
    with open(path) as text:
        return text.read()


# PLAN
SET_LINE = re.compile(r'^\s*set\s+(\w+)\s+(.*?)\s*$')
LINE_END = re.compile(r'^\s*(;\s*#.*)?$')
NAME = re.compile(r'^\w+$')


def tcl_settings(path, names):
    lines = read_text(path).split('\n')
    settings = {}
    index = 0
    while index < len(lines):
        match = SET_LINE.match(lines[index])
        number = index + 1
        index += 1
        if not match or match.group(1) not in names:
            continue
        name, rest = match.groups()
        if rest.startswith('{'):
            text = rest
            while True:
                depth = 0
                close = -1
                for position, character in enumerate(text):
                    depth += {'{': 1, '}': -1}.get(character, 0)
                    if depth == 0:
                        close = position
                        break
                if close >= 0:
                    break
                if index >= len(lines):
                    raise InputError('%s line %d: the braces of %s are not closed' % (path, number, name))
                text += '\n' + lines[index]
                index += 1
            value, tail = text[1:close], text[close + 1:]
        else:
            value, tail = re.match(r'^([^\s;]*)(.*)$', rest).groups()
        if not LINE_END.match(tail):
            raise InputError('%s line %d: %s is followed by "%s"' % (path, number, name, tail.strip()))
        if name in settings:
            raise InputError('%s line %d: %s is set a second time' % (path, number, name))
        settings[name] = (value, number)
    return settings


def setting_rows(settings, name, path, width):
    if name not in settings:
        raise InputError('%s does not set %s' % (path, name))
    value, first = settings[name]
    rows = []
    for offset, line in enumerate(value.split('\n')):
        words = line.split()
        if not words:
            continue
        if len(words) != width or not all(re.match(r'^[\w.]+$', word) for word in words):
            raise InputError('%s line %d: "%s" in %s is not %d words'
                             % (path, first + offset, line.strip(), name, width))
        rows.append((first + offset, words))
    return rows


class Plan:
    def __init__(self, settings_path, regions_path, grade):
        reach_names = ['spare_reach'] + (['spare_reach_' + grade] if grade else [])
        names = {'spare_group', 'spare_tie_high', 'tie_high', 'tie_low', 'spare_control_reach', 'spare_places'}
        names |= set(reach_names)
        settings = tcl_settings(settings_path, names)

        self.roles = []
        for number, (role, master, count) in setting_rows(settings, 'spare_group', settings_path, 3):
            if not NAME.match(role) or not count.isdigit() or int(count) < 1:
                raise InputError('%s line %d: "%s %s %s" is not a role, a cell and a count'
                                 % (settings_path, number, role, master, count))
            if role in [entry[0] for entry in self.roles]:
                raise InputError('%s line %d: role %s is listed twice' % (settings_path, number, role))
            self.roles.append((role, master, int(count)))
        if not self.roles:
            raise InputError('%s: spare_group is empty' % settings_path)

        if 'spare_tie_high' not in settings:
            raise InputError('%s does not set spare_tie_high' % settings_path)
        self.tie_high_pins = set(settings['spare_tie_high'][0].split())

        self.ties = {}
        for kind in ('high', 'low'):
            rows = setting_rows(settings, 'tie_' + kind, settings_path, 2)
            if len(rows) != 1:
                raise InputError('%s: tie_%s is not one cell and its pin' % (settings_path, kind))
            self.ties[kind] = tuple(rows[0][1])

        if 'spare_reach' not in settings:
            raise InputError('%s does not set spare_reach' % settings_path)
        for name in reach_names:
            if name not in settings:
                continue
            value, number = settings[name]
            try:
                self.reach = float(value)
            except ValueError:
                raise InputError('%s line %d: %s "%s" is not a number' % (settings_path, number, name, value))
            if self.reach <= 0:
                raise InputError('%s line %d: %s is not above zero' % (settings_path, number, name))
            self.reach_name = name

        # A bound on the control points' distance to a group is optional, and a kit without one is reported only.
        self.control_reach = None
        if 'spare_control_reach' in settings:
            value, number = settings['spare_control_reach']
            try:
                self.control_reach = float(value)
            except ValueError:
                raise InputError('%s line %d: spare_control_reach "%s" is not a number' % (settings_path, number, value))

        self.sites = []
        for number, (site, region, place) in setting_rows(tcl_settings(regions_path, {'spare_sites'}), 'spare_sites',
                                                          regions_path, 3):
            if site in [entry[0] for entry in self.sites]:
                raise InputError('%s line %d: site %s is listed twice' % (regions_path, number, site))
            if place not in PLACES:
                raise InputError('%s line %d: site %s is placed "%s", not %s'
                                 % (regions_path, number, site, place, ' or '.join(PLACES)))
            self.sites.append((site, region, place))
        if not self.sites:
            raise InputError('%s: spare_sites is empty' % regions_path)

        # The kit may move a site to another place, or to a point of its region given as shares ("at X Y").
        self.shares = {}
        if 'spare_places' in settings:
            value, number = settings['spare_places']
            moves = re.findall(r'(\w+)\s+(\{[^}]*\}|\S+)', value)
            if not moves:
                raise InputError('%s line %d: spare_places "%s" names no site' % (settings_path, number, value))
            for site, place in moves:
                words = place.strip('{}').split()
                index = [entry[0] for entry in self.sites].index(site) if site in [e[0] for e in self.sites] else -1
                if index < 0:
                    raise InputError('%s line %d: spare_places names no site %s' % (settings_path, number, site))
                if words[0] == 'at' and len(words) == 3:
                    try:
                        self.shares[site] = (float(words[1]), float(words[2]))
                    except ValueError:
                        raise InputError('%s line %d: %s is not "at" and two shares' % (settings_path, number, place))
                elif len(words) != 1 or words[0] not in PLACES:
                    raise InputError('%s line %d: site %s is moved to "%s", not %s or at X Y'
                                     % (settings_path, number, site, place, ' or '.join(PLACES)))
                self.sites[index] = (site, self.sites[index][1], words[0])

        self.instances = {}
        for site, region, place in self.sites:
            for role, master, count in self.roles:
                for index in range(1, count + 1):
                    self.instances['spare_%s_%s_%d' % (site, role, index)] = (site, role, master)

    def tie_kind(self, pin):
        return 'high' if pin in self.tie_high_pins else 'low'


# LEF
class Macro:
    def __init__(self):
        self.size = None
        self.pins = {}

    def signal_pins(self, direction):
        return sorted(pin for pin, (pin_direction, use) in self.pins.items()
                      if pin_direction == direction and use not in ('POWER', 'GROUND'))


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        skipping = False
        for line in read_text(path).split('\n'):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if skipping:
                skipping = words != ['END', 'PROPERTYDEFINITIONS']
            elif site is not None:
                if key == 'SIZE':
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == 'END' and words[1:2] == [site]:
                    site = None
            elif macro is not None:
                if key == 'SIZE' and pin is None:
                    macros[macro].size = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin = words[1]
                    macros[macro].pins[pin] = ('', 'SIGNAL')
                elif key == 'DIRECTION' and pin is not None:
                    macros[macro].pins[pin] = (words[1], macros[macro].pins[pin][1])
                elif key == 'USE' and pin is not None:
                    macros[macro].pins[pin] = (macros[macro].pins[pin][0], words[1])
                elif key == 'END' and words[1:2] == [pin]:
                    pin = None
                elif key == 'END' and words[1:2] == [macro]:
                    macro = None
            elif key == 'PROPERTYDEFINITIONS':
                skipping = True
            elif key == 'MACRO' and len(words) == 2:
                macro = words[1]
                macros[macro] = Macro()
            elif key == 'SITE' and len(words) == 2:
                site = words[1]
    if not macros:
        raise InputError('no MACRO in the LEFs')
    return macros, sites


# DEF
class Component:
    __slots__ = ('master', 'status', 'x', 'y', 'orient')

    def __init__(self, master):
        self.master = master
        self.status = 'UNPLACED'
        self.x = self.y = 0
        self.orient = 'N'


def def_name(token):
    return token.replace('\\', '') if '\\' in token else token


class Layout:
    def __init__(self, path):
        self.units = None
        self.rows = []
        self.regions = {}
        self.components = {}
        self.ports = {}
        self.net_pins = {}
        self.pin_net = {}
        sections = set()
        section = None
        statement = []
        net = None
        in_connections = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'END' and words[1:2] == [section]:
                    section = None
                    continue
                if section is None:
                    if key in ('COMPONENTS', 'NETS', 'PINS', 'REGIONS'):
                        section = key
                        sections.add(key)
                    elif key == 'UNITS':
                        self.units = float(words[3])
                    elif key == 'ROW':
                        self.rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                          int(words[11]), int(words[12])))
                    continue

                if section == 'NETS':
                    if key == '-':
                        net = def_name(words[1])
                        self.net_pins[net] = []
                        words = words[2:]
                        in_connections = True
                    if in_connections:
                        in_connections = self.read_connections(net, words)
                    continue

                statement.extend(words)
                if statement[-1] != ';':
                    continue
                if section == 'COMPONENTS':
                    self.read_component(statement)
                elif section == 'PINS':
                    name = def_name(statement[1])
                    self.ports[name] = statement[statement.index('DIRECTION') + 1] \
                        if 'DIRECTION' in statement else 'INPUT'
                elif section == 'REGIONS':
                    numbers = [int(word) for word in statement[2:] if re.match(r'^-?\d+$', word)]
                    if len(numbers) >= 4:
                        self.regions[def_name(statement[1])] = numbers[:4]
                statement = []
        for section in ('COMPONENTS', 'NETS'):
            if section not in sections:
                raise InputError('%s has no %s section' % (path, section))
        if self.units is None or not self.rows:
            raise InputError('%s has no UNITS or no ROW' % path)
        self.dangling = {inst for inst, pin in self.pin_net if inst != PORT and inst not in self.components}

    def read_connections(self, net, words):
        index = 0
        while index < len(words):
            word = words[index]
            if word == '(':
                if ')' not in words[index:]:
                    raise InputError('net %s: a connection runs over two lines' % net)
                close = words.index(')', index)
                inst, pin = def_name(words[index + 1]), def_name(words[index + 2])
                if inst == 'PIN':
                    inst = PORT
                if inst != '*':
                    self.net_pins[net].append((inst, pin))
                    self.pin_net[(inst, pin)] = net
                index = close + 1
            elif word.startswith('+') or word == ';':
                return False
            else:
                raise InputError('net %s: "%s" where a connection was expected' % (net, word))
        return True

    def read_component(self, statement):
        component = Component(statement[2])
        for index, word in enumerate(statement):
            if word == '+' and statement[index + 1] in ('PLACED', 'FIXED', 'COVER', 'UNPLACED'):
                component.status = statement[index + 1]
                if component.status != 'UNPLACED':
                    component.x = int(statement[index + 3])
                    component.y = int(statement[index + 4])
                    component.orient = statement[index + 6]
        self.components[def_name(statement[1])] = component

    def box(self, name, macros):
        component = self.components[name]
        width, height = macros[component.master].size
        if component.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        x = component.x / self.units
        y = component.y / self.units
        return x, y, x + width, y + height

    def core(self, sites):
        boxes = []
        for site, x, y, columns, rows, step_x, step_y in self.rows:
            if site not in sites:
                raise InputError('site %s of the rows is in no LEF' % site)
            width, height = sites[site]
            boxes.append((x / self.units, y / self.units,
                          (x + (columns - 1) * step_x) / self.units + width,
                          (y + (rows - 1) * step_y) / self.units + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


# NETLIST
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|\S", re.S)
DECLARATIONS = ('wire', 'reg', 'tri', 'supply0', 'supply1', 'wand', 'wor')


def verilog_name(token):
    if token.startswith('\\'):
        plain = token[1:]
        return plain if re.match(r'^[A-Za-z_][\w$]*$', plain) else token
    return token


class Netlist:
    def __init__(self, path):
        tokens = [token for token in VERILOG_TOKEN.findall(read_text(path)) if not token.startswith(('//', '/*'))]
        self.masters = {}
        self.ports = {}
        self.net_pins = {}
        self.pin_net = {}
        port_bases = {}
        modules = 0
        position = 0

        def statement_end(start):
            return tokens.index(';', start)

        def expression(start, stop):
            nets = []
            words = [token for token in tokens[start:stop] if token not in ('{', '}')]
            current = ''
            for word in words + [',']:
                if word == ',':
                    if current:
                        nets.append(current)
                    current = ''
                else:
                    current += verilog_name(word)
            return nets

        while position < len(tokens):
            word = tokens[position]
            if word == 'module':
                modules += 1
                position = statement_end(position) + 1
            elif word == 'endmodule':
                position += 1
            elif word in ('input', 'output', 'inout'):
                end = statement_end(position)
                depth = 0
                for token in tokens[position + 1:end]:
                    depth += {'[': 1, ']': -1}.get(token, 0)
                    if depth == 0 and token not in (',', ']') and token not in DECLARATIONS:
                        port_bases[verilog_name(token)] = word.upper()
                position = end + 1
            elif word in DECLARATIONS:
                position = statement_end(position) + 1
            elif word == 'assign':
                end = statement_end(position)
                equals = tokens.index('=', position)
                for net in expression(position + 1, equals):
                    self.connect(ASSIGN, 'driver', net)
                for net in expression(equals + 1, end):
                    self.connect(ASSIGN, 'load', net)
                position = end + 1
            elif re.match(r'^[A-Za-z_\\]', word):
                master, inst = word, verilog_name(tokens[position + 1])
                if tokens[position + 2] != '(':
                    raise InputError('%s: instance %s of %s is not followed by its connections' % (path, inst, master))
                self.masters[inst] = master
                position += 3
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    if tokens[position] != '.':
                        raise InputError('%s: instance %s has a connection by position' % (path, inst))
                    pin = verilog_name(tokens[position + 1])
                    depth = 0
                    close = position + 2
                    while True:
                        depth += {'(': 1, ')': -1}.get(tokens[close], 0)
                        if depth == 0:
                            break
                        close += 1
                    nets = expression(position + 3, close)
                    if len(nets) > 1:
                        self.pin_net[(inst, pin)] = '{%s}' % ','.join(nets)
                    for net in nets:
                        self.connect(inst, pin, net)
                    position = close + 1
                if tokens[position + 1] != ';':
                    raise InputError('%s: instance %s does not end with a semicolon' % (path, inst))
                position += 2
            else:
                raise InputError('%s: "%s" where a statement was expected' % (path, word))
        if modules != 1:
            raise InputError('%s holds %d modules, not one flat module' % (path, modules))
        for net in list(self.net_pins):
            base = re.sub(r'\[\d+\]$', '', net)
            if base in port_bases:
                self.ports[net] = port_bases[base]
                self.net_pins[net].append((PORT, net))

    def connect(self, inst, pin, net):
        self.net_pins.setdefault(net, []).append((inst, pin))
        self.pin_net.setdefault((inst, pin), net)


# CONNECTIONS
class View:
    def __init__(self, name, masters, source, macros):
        self.name = name
        self.masters = masters
        self.source = source
        self.macros = macros

    def net(self, inst, pin):
        return self.source.pin_net.get((inst, pin))

    def drives(self, inst, pin):
        if inst == PORT:
            return self.source.ports.get(pin) != 'OUTPUT'
        if inst == ASSIGN:
            return pin == 'driver'
        if inst not in self.masters:
            return False
        macro = self.macros.get(self.masters.get(inst))
        return macro is None or macro.pins.get(pin, ('',))[0] != 'INPUT'

    def describe(self, connections):
        text = ', '.join('%s %s' % connection if connection[0] not in (PORT, ASSIGN) else
                         '%s %s' % (connection[0][1:-1], connection[1]) for connection in connections[:3])
        return text + (' and %d more' % (len(connections) - 3) if len(connections) > 3 else '')

    def tie_problem(self, inst, pin, kind, plan):
        net = self.net(inst, pin)
        if net is None:
            return 'not connected'
        drivers = [connection for connection in self.source.net_pins.get(net, [])
                   if self.drives(*connection) and connection != (inst, pin)]
        wanted = plan.ties[kind]
        if len(drivers) == 1 and (self.masters.get(drivers[0][0]), drivers[0][1]) == wanted:
            return None
        if not drivers:
            return 'on net %s without a driver, needs tie-%s' % (net, kind)
        return 'on net %s driven by %s, needs a lone %s %s' % (net, self.describe(drivers), *wanted)

    def output_problem(self, inst, pin):
        net = self.net(inst, pin)
        if net is None:
            return None
        others = [connection for connection in self.source.net_pins.get(net, []) if connection != (inst, pin)]
        if not others:
            return None
        return 'net %s reaches %s' % (net, self.describe(others))

    def used_problem(self, inst, pin, listed, direction, plan):
        net = self.net(inst, pin)
        if net is None:
            return 'is open, listed on %s' % listed
        others = [connection for connection in self.source.net_pins.get(net, []) if connection != (inst, pin)]
        drivers = [connection for connection in others if self.drives(*connection)]
        tie = None
        for kind, cell in plan.ties.items():
            if any((self.masters.get(driver), driver_pin) == cell for driver, driver_pin in drivers):
                tie = kind
        # A pin tied to the other polarity on the listed net is a deliberate tie, as for a NAND2 used as an
        # inverter.
        if direction == 'INPUT' and tie == plan.tie_kind(pin):
            return 'is on tie-%s net %s, listed spare still tied' % (tie, net)
        if plain_name(net) != listed:
            return 'is on net %s, listed on %s' % (net, listed)
        if not others:
            return 'is alone on net %s' % net
        if direction == 'INPUT' and not drivers:
            return 'is on net %s without a driver' % net
        if direction != 'INPUT' and drivers:
            return 'is on net %s, which %s also drives' % (net, self.describe(drivers))
        return None


def plain_name(name):
    return name[1:] if name.startswith('\\') else name


# CHANGE LIST
class Word:
    __slots__ = ('text', 'braced', 'line')

    def __init__(self, text, braced, line):
        self.text = text
        self.braced = braced
        self.line = line


def tcl_commands(text, path, first_line):
    commands = []
    words = []
    position = 0
    line = first_line
    while position < len(text):
        character = text[position]
        if text.startswith('\\\n', position):
            position += 2
            line += 1
        elif character in ' \t\r':
            position += 1
        elif character in '\n;':
            if words:
                commands.append(words)
                words = []
            line += character == '\n'
            position += 1
        elif character == '#' and not words:
            end = text.find('\n', position)
            position = len(text) if end < 0 else end
        elif character == '{':
            start, start_line, depth = position, line, 0
            while True:
                if position >= len(text):
                    raise InputError('%s line %d: the brace is not closed' % (path, start_line))
                character = text[position]
                if character == '\\':
                    line += text[position + 1:position + 2] == '\n'
                    position += 1
                elif character == '\n':
                    line += 1
                depth += {'{': 1, '}': -1}.get(character, 0)
                position += 1
                if depth == 0:
                    break
            if position < len(text) and text[position] not in ' \t\r\n;':
                raise InputError('%s line %d: "%s" follows a closing brace' % (path, line, text[position]))
            words.append(Word(text[start + 1:position - 1], True, start_line))
        else:
            # Bare and quoted words stay as written. Brackets and quotes hold their spaces, so that the commands
            # that are not read still split into the right words.
            start, start_line, depth, quoted = position, line, 0, character == '"'
            position += quoted
            while position < len(text):
                character = text[position]
                if character == '\\':
                    line += text[position + 1:position + 2] == '\n'
                    position += 2
                    continue
                if quoted and character == '"' and depth == 0:
                    position += 1
                    break
                if not quoted and depth == 0 and character in ' \t\r\n;':
                    break
                depth = max(0, depth + {'[': 1, ']': -1}.get(character, 0))
                line += character == '\n'
                position += 1
            else:
                if quoted or depth:
                    raise InputError('%s line %d: the quote or bracket is not closed' % (path, start_line))
            words.append(Word(text[start:position], False, start_line))
    if words:
        commands.append(words)
    return commands


BARE_NAME = re.compile(r'^[^\s{}\\$\[\]";]+$')
BRACED_NAME = re.compile(r'^[^\s{}]+$')


class ChangeList:
    def __init__(self, path, level, levels):
        self.path = path
        self.connects = []
        self.skipped = {}
        blocks = {}
        for words in tcl_commands(read_text(path), path, 1):
            command, line = words[0].text, words[0].line
            if command == 'level':
                if len(words) != 3 or not words[2].braced or not NAME.match(words[1].text):
                    raise InputError('%s line %d: level does not take a name and a braced block' % (path, line))
                name = words[1].text
                if name not in levels:
                    raise InputError('%s line %d: level %s is none of %s' % (path, line, name, ' '.join(levels)))
                if name in blocks:
                    raise InputError('%s line %d: level %s has a second block' % (path, line, name))
                blocks[name] = words[2]
            elif command == 'connect':
                raise InputError('%s line %d: connect outside a level block' % (path, line))
            else:
                self.skipped[command] = self.skipped.get(command, 0) + 1
        if level not in blocks:
            raise InputError('%s has no block for level %s' % (path, level))

        for words in tcl_commands(blocks[level].text, path, blocks[level].line):
            command, line = words[0].text, words[0].line
            if command == 'level':
                raise InputError('%s line %d: level inside the block of level %s' % (path, line, level))
            if command != 'connect':
                self.skipped[command] = self.skipped.get(command, 0) + 1
                continue
            names = [word.text.strip() for word in words[1:]]
            valid = [(BRACED_NAME if word.braced else BARE_NAME).match(name) for word, name in zip(words[1:], names)]
            if len(names) != 3 or not all(valid) or not NAME.match(names[1]):
                raise InputError('%s line %d: "%s" is not connect with an instance, a pin and a net'
                                 % (path, line, ' '.join(word.text for word in words)))
            self.connects.append((line, *names))


def used_spares(changes, plan, layout, macros):
    used = {}
    for line, inst, pin, net in changes.connects:
        where = '%s line %d' % (changes.path, line)
        if inst not in layout.components:
            raise InputError('%s: instance %s is not in the DEF' % (where, inst))
        if not inst.startswith('spare_'):
            continue
        if inst not in plan.instances:
            raise InputError('%s: %s is not a planned spare cell' % (where, inst))
        macro = macros.get(layout.components[inst].master)
        if macro is None or pin not in macro.signal_pins('INPUT') + macro.signal_pins('OUTPUT'):
            raise InputError('%s: %s (%s) has no input or output %s'
                             % (where, inst, layout.components[inst].master, pin))
        if pin in used.setdefault(inst, {}):
            raise InputError('%s: %s %s is connected a second time' % (where, inst, pin))
        used[inst][pin] = net
    return used


def list_note(used, name):
    if used is None:
        return ''
    return ', pin not in the list' if name in used else ', used spare not in the list'


# REPORT
class Report:
    def __init__(self):
        self.lines = []
        self.failed = []

    def say(self, text=''):
        print(text)
        self.lines.append(text)

    def details(self, problems):
        for problem in problems[:SHOWN]:
            self.say('  ' + problem)
        if len(problems) > SHOWN:
            self.say('  and %d more' % (len(problems) - SHOWN))

    def verdict(self, item, passed, text):
        self.say('%s %s: %s' % ('PASS' if passed else 'FAIL', item, text))
        if not passed:
            self.failed.append(item)


# CHECKS
def check_groups(plan, layout, netlist, macros, spares, report):
    problems = []
    for master in sorted({master for role, master, count in plan.roles} - set(macros)):
        problems.append('planned cell %s is in no LEF' % master)
    for name, (site, role, master) in sorted(plan.instances.items()):
        if name not in spares:
            problems.append('%s (%s) is missing from the DEF' % (name, master))
        elif spares[name] != master:
            problems.append('%s is %s, planned %s' % (name, spares[name], master))
    for name in sorted(inst for inst in layout.dangling if inst.startswith('spare_')):
        problems.append('%s is on nets of the DEF and not in its COMPONENTS' % name)
    netlist_spares = {name: master for name, master in netlist.masters.items() if name.startswith('spare_')}
    for name in sorted(set(spares) | set(netlist_spares)):
        if name not in netlist_spares:
            problems.append('%s is in the DEF and not in the netlist' % name)
        elif name not in spares:
            problems.append('%s is in the netlist and not in the DEF' % name)
        elif spares[name] != netlist_spares[name]:
            problems.append('%s is %s in the DEF and %s in the netlist' % (name, spares[name], netlist_spares[name]))
    for name in sorted(set(spares) - set(plan.instances)):
        problems.append('%s (%s) is outside the plan' % (name, spares[name]))

    groups = {}
    as_planned = 0
    header = ['site', 'region', 'place'] + [role for role, master, count in plan.roles]
    header += ['centre (um)', 'offset (um)', 'complete and placed']
    table = [header]
    for site, region, place in plan.sites:
        boxes = []
        row = [site, region, place]
        complete = True
        for role, master, count in plan.roles:
            present = 0
            for index in range(1, count + 1):
                name = 'spare_%s_%s_%d' % (site, role, index)
                if spares.get(name) != master or master not in macros:
                    continue
                present += 1
                if layout.components[name].status in ('PLACED', 'FIXED'):
                    boxes.append(layout.box(name, macros))
            complete = complete and present == count
            row.append('%d/%d' % (present, count))
        as_planned += complete
        complete = complete and len(boxes) == sum(count for role, master, count in plan.roles)
        centre = None
        if boxes:
            centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                      (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        offset = '-'
        if centre and region in layout.regions:
            x0, y0, x1, y1 = [value / layout.units for value in layout.regions[region]]
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2 if place == 'centre' else y1
            if place == 'at':
                x = x0 + plan.shares[site][0] * (x1 - x0)
                y = y0 + plan.shares[site][1] * (y1 - y0)
            offset = '%.1f' % (abs(centre[0] - x) + abs(centre[1] - y))
        row += ['(%.1f, %.1f)' % centre if centre else '-', offset, 'yes' if complete else 'no']
        table.append(row)
        if complete:
            groups[site] = centre

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        report.say('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    report.say('offset in x plus y from the centre of the region, from the middle of its top edge for a group '
               'in its top rows or above it, or from the point that its shares give')
    report.details(problems)
    cells = sum(count for role, master, count in plan.roles)
    report.verdict('spare groups', not problems,
                   '%d of %d groups as planned with %d cells each, %d spare cells in the DEF and %d in the netlist'
                   % (as_planned, len(plan.sites), cells, len(spares), len(netlist_spares)))
    return groups


def check_inputs(plan, views, macros, spares, used, report):
    problems = []
    planned_inputs = set()
    for master in {master for role, master, count in plan.roles} & set(macros):
        planned_inputs.update(macros[master].signal_pins('INPUT'))
    for pin in sorted(plan.tie_high_pins - planned_inputs):
        problems.append('spare_tie_high pin %s is an input of no planned cell' % pin)
    counts = {'high': 0, 'low': 0}
    for name, master in sorted(spares.items()):
        if master not in macros:
            problems.append('%s: %s is in no LEF' % (name, master))
            continue
        for pin in macros[master].signal_pins('INPUT'):
            if pin in (used or {}).get(name, {}):
                continue
            kind = plan.tie_kind(pin)
            counts[kind] += 1
            for view in views:
                problem = view.tie_problem(name, pin, kind, plan)
                if problem:
                    problems.append('%s: %s %s %s%s' % (view.name, name, pin, problem, list_note(used, name)))
    report.details(problems)
    report.verdict('spare inputs', not problems and sum(counts.values()) > 0,
                   '%d pins for tie-high (%s) and %d for tie-low, %d wrong in the DEF or the netlist'
                   % (counts['high'], ' '.join(sorted(plan.tie_high_pins)) or 'none', counts['low'], len(problems)))


def check_outputs(views, macros, spares, used, report):
    problems = []
    outputs = 0
    for name, master in sorted(spares.items()):
        if master not in macros:
            problems.append('%s: %s is in no LEF' % (name, master))
            continue
        for pin in macros[master].signal_pins('OUTPUT'):
            if pin in (used or {}).get(name, {}):
                continue
            outputs += 1
            for view in views:
                problem = view.output_problem(name, pin)
                if problem:
                    problems.append('%s: %s %s %s%s' % (view.name, name, pin, problem, list_note(used, name)))
    report.details(problems)
    report.verdict('spare outputs', not problems and outputs > 0,
                   '%d outputs, %d read in the DEF or the netlist' % (outputs, len(problems)))


def check_used(plan, views, macros, spares, used, sites, report):
    problems = []
    pins = 0
    for name, connections in sorted(used.items()):
        macro = macros[spares[name]]
        for pin, net in sorted(connections.items()):
            pins += 1
            report.say('  %s %s on %s' % (name, pin, net))
            for view in views:
                problem = view.used_problem(name, pin, net, macro.pins[pin][0], plan)
                if problem:
                    problems.append('%s: %s %s %s' % (view.name, name, pin, problem))
    for site in sites:
        cells = sorted(name for name in used if plan.instances[name][0] == site)
        total = sum(1 for name in plan.instances if plan.instances[name][0] == site)
        report.say('  group %s used, %d of %d cells: %s' % (site, len(cells), total, ' '.join(cells)))
    report.details(problems)
    report.verdict('used spares', not problems,
                   '%d listed pins, spare cells used: %d, groups used: %s, %d wrong in the DEF or the netlist'
                   % (pins, len(used), ' '.join(sites) or 'none', len(problems)))


def check_reach(plan, layout, macros, groups, used_sites, report):
    problems = []
    unknown = sorted({component.master for component in layout.components.values()} - set(macros))
    if unknown:
        problems.append('%d masters of the DEF are in no LEF, such as %s' % (len(unknown), ' '.join(unknown[:5])))
    registers = {}
    unplaced = []
    gates = 0
    for name, component in layout.components.items():
        macro = macros.get(component.master)
        if name.startswith('spare_') or macro is None or macro.pins.get(CLOCK_PIN, ('',))[0] != 'INPUT':
            continue
        if GATED_CLOCK_PIN in macro.pins:
            gates += 1
        elif component.status not in ('PLACED', 'FIXED'):
            unplaced.append(name)
        else:
            registers[name] = component.master
    if unplaced:
        problems.append('%d registers are not placed, such as %s' % (len(unplaced), ' '.join(sorted(unplaced)[:5])))
    if not registers:
        problems.append('no placed register in the DEF')
    if not groups:
        problems.append('no complete spare group')

    worst = None
    if registers and groups:
        for name in registers:
            x0, y0, x1, y1 = layout.box(name, macros)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            distance, site = min((abs(x - centre[0]) + abs(y - centre[1]), site) for site, centre in groups.items())
            if worst is None or distance > worst[0]:
                worst = (distance, name, x, y, site)
    masters = {}
    for master in registers.values():
        masters[master] = masters.get(master, 0) + 1
    report.say('  %d registers, %d clock gates left out' % (len(registers), gates))
    for master, count in sorted(masters.items()):
        report.say('    %-28s %d' % (master, count))
    if worst:
        distance, name, x, y, site = worst
        report.say('  worst register %s at (%.1f, %.1f) um, nearest complete group %s at (%.1f, %.1f) um'
                   % (name, x, y, site, *groups[site]))
        if distance > plan.reach:
            problems.append('%s is %.1f um from the nearest complete group' % (name, distance))
    report.details(problems)
    text = '%s %.1f um' % (plan.reach_name, plan.reach)
    if used_sites:
        text += ', %d complete groups with the used groups %s left out' % (len(groups), ' '.join(used_sites))
    if worst:
        text = 'worst register %s %.1f um from group %s, %s' % (worst[1], worst[0], worst[4], text)
    report.verdict('spare reach', not problems, text)


# CONTROL POINTS
# A new control bit with a read-back touches CTRL and its clock gate, the gate where CTRL's enables form RUN's
# request, and the fetch register's last gate of CTRL's next bit.
CTRL_REGISTER = re.compile(r'^u_sample_regs\.ctrl\[(\d+)\]')
CTRL_GATE = re.compile(r'^u_sample_regs\.u_gate_ctrl\.')
RUN_REGISTER = re.compile(r'^u_learner\.run(\$|$)')
CAPTURE_REGISTER = re.compile(r'^u_sample_regs\.capture\[(\d+)\]')
REQUEST_DEPTH = 6


def control_points(layout, netlist, macros):
    def output_nets(inst):
        macro = macros.get(netlist.masters.get(inst))
        if macro is None:
            return []
        return [netlist.pin_net[(inst, pin)] for pin in macro.signal_pins('OUTPUT') if (inst, pin) in netlist.pin_net]

    def input_nets(inst):
        macro = macros.get(netlist.masters.get(inst))
        if macro is None:
            return []
        return [netlist.pin_net[(inst, pin)] for pin in macro.signal_pins('INPUT') if (inst, pin) in netlist.pin_net]

    def driver(net):
        for inst, pin in netlist.net_pins.get(net, []):
            if inst in (PORT, ASSIGN):
                continue
            macro = macros.get(netlist.masters.get(inst))
            if macro and macro.pins.get(pin, ('',))[0] == 'OUTPUT':
                return inst
        return None

    ctrl = {name: int(CTRL_REGISTER.match(plain_name(name)).group(1)) for name in netlist.masters
            if CTRL_REGISTER.match(plain_name(name))}
    gates = [name for name in netlist.masters if CTRL_GATE.match(plain_name(name))]
    runs = [name for name in netlist.masters if RUN_REGISTER.match(plain_name(name))]
    if not ctrl or not gates or len(runs) != 1:
        raise InputError('the netlist has %d CTRL registers, %d CTRL clock gates and %d RUN registers'
                         % (len(ctrl), len(gates), len(runs)))
    ctrl_nets = {net for name in ctrl for net in output_nets(name)}

    requests = set()
    front = [driver(net) for net in input_nets(runs[0]) if driver(net)]
    for depth in range(REQUEST_DEPTH):
        following = []
        for inst in front:
            if inst in ctrl:
                continue
            inputs = input_nets(inst)
            if ctrl_nets & set(inputs):
                requests.add(inst)
            following += [driver(net) for net in inputs if driver(net)]
        front = following
    if not requests:
        raise InputError('no gate within %d levels before RUN reads a CTRL register' % REQUEST_DEPTH)

    next_bit = max(ctrl.values()) + 1
    captures = [name for name in netlist.masters if CAPTURE_REGISTER.match(plain_name(name))
                and int(CAPTURE_REGISTER.match(plain_name(name)).group(1)) == next_bit]
    fetch = [driver(net) for name in captures for net in input_nets(name)
             if driver(net) and netlist.pin_net.get((name, 'D')) == net]
    if not fetch:
        raise InputError('no gate drives the data input of fetch register bit %d' % next_bit)

    points = [('CTRL bit %d' % bit, name) for name, bit in sorted(ctrl.items(), key=lambda item: item[1])]
    points += [('CTRL clock gate', name) for name in sorted(gates)]
    points += [('RUN request gate', name) for name in sorted(requests)]
    points += [('fetch gate of bit %d' % next_bit, name) for name in fetch]
    points = [(label, plain_name(name)) for label, name in points]
    missing = [name for label, name in points if name not in layout.components]
    if missing:
        raise InputError('control points not in the DEF: %s' % ' '.join(missing[:5]))
    return points


def check_control_reach(plan, layout, netlist, macros, groups, report):
    try:
        points = control_points(layout, netlist, macros)
    except InputError as error:
        report.verdict('control reach', False, str(error))
        return
    problems = []
    worst = None
    for label, name in points:
        x0, y0, x1, y1 = layout.box(name, macros)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, site = min((abs(x - centre[0]) + abs(y - centre[1]), site) for site, centre in groups.items())
        report.say('  %-22s %-44s (%.1f, %.1f) um, %.1f um from group %s' % (label, name, x, y, distance, site))
        if worst is None or distance > worst[0]:
            worst = (distance, label, site)
        if plan.control_reach is not None and distance > plan.control_reach:
            problems.append('%s %s is %.1f um from the nearest complete group' % (label, name, distance))
    report.details(problems)
    text = 'farthest %s %.1f um from group %s' % (worst[1], worst[0], worst[2])
    if plan.control_reach is None:
        report.say('control reach: %s; the kit sets no bound' % text)
        return
    report.verdict('control reach', not problems, '%s, spare_control_reach %.1f um' % (text, plan.control_reach))


def check_placement(layout, macros, sites, spares, report):
    problems = []
    core = layout.core(sites)
    rounding = 0.5 / layout.units
    for name, master in sorted(spares.items()):
        component = layout.components[name]
        if component.status not in ('PLACED', 'FIXED'):
            problems.append('%s is %s' % (name, component.status))
        elif master not in macros:
            problems.append('%s: %s is in no LEF' % (name, master))
        else:
            x0, y0, x1, y1 = layout.box(name, macros)
            if min(x0 - core[0], y0 - core[1], core[2] - x1, core[3] - y1) < -rounding:
                problems.append('%s at (%.3f, %.3f) to (%.3f, %.3f) um leaves the core' % (name, x0, y0, x1, y1))
    report.details(problems)
    report.verdict('spare placement', not problems and spares,
                   '%d of %d spare cells placed inside the core (%.2f, %.2f) to (%.2f, %.2f) um'
                   % (len(spares) - len(problems), len(spares), *core))


def load(label, reader, *arguments):
    try:
        return reader(*arguments)
    except (OSError, ValueError, IndexError, KeyError) as error:
        raise InputError('%s could not be read (%s: %s)' % (label, type(error).__name__, error))


def main():
    parser = argparse.ArgumentParser(description='Spare cell groups of a final layout against their plan.')
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--regions', required=True)
    parser.add_argument('--grade', default='')
    parser.add_argument('--used')
    parser.add_argument('--level', default='')
    parser.add_argument('--levels', nargs='+', default=[])
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        plan = load('the plan', Plan, arguments.settings, arguments.regions, arguments.grade)
        macros, sites = load('the LEFs', read_lefs, arguments.lef)
        read_text(arguments.def_path)
        layout = load(arguments.def_path, Layout, arguments.def_path)
        netlist = load(arguments.netlist, Netlist, arguments.netlist)
        used = changes = None
        if arguments.used is not None:
            if not arguments.level or arguments.level not in arguments.levels:
                raise InputError('--used needs --level and --levels that hold it')
            changes = load(arguments.used, ChangeList, arguments.used, arguments.level, arguments.levels)
            used = used_spares(changes, plan, layout, macros)
    except InputError as error:
        report.verdict('spares', False, str(error))
        write_report(arguments.report, report)
        return 1

    report.say('spare plan: %d sites, %d roles, %d cells; ties %s %s and %s %s; %s %.1f um'
               % (len(plan.sites), len(plan.roles), len(plan.instances), *plan.ties['high'], *plan.ties['low'],
                  plan.reach_name, plan.reach))
    spares = {name: component.master for name, component in layout.components.items() if name.startswith('spare_')}
    # Cells outside the plan fail the group check alone, and the other checks take the planned cells.
    planned = {name: master for name, master in spares.items() if name in plan.instances}
    views = [View('DEF', {name: component.master for name, component in layout.components.items()}, layout, macros),
             View('netlist', netlist.masters, netlist, macros)]

    used_sites = []
    if changes:
        used_sites = [site for site, region, place in plan.sites
                      if any(plan.instances[name][0] == site for name in used)]
        skipped = ', '.join('%d %s' % (count, command) for command, count in sorted(changes.skipped.items()))
        report.say('change list %s, level %s: %d connects, %d of them to spare pins, spare cells used: %d, '
                   'other commands not read: %s' % (arguments.used, arguments.level, len(changes.connects),
                                                    sum(len(pins) for pins in used.values()), len(used),
                                                    skipped or 'none'))

    groups = check_groups(plan, layout, netlist, macros, spares, report)
    check_inputs(plan, views, macros, planned, used, report)
    check_outputs(views, macros, planned, used, report)
    if changes:
        check_used(plan, views, macros, spares, used, used_sites, report)
    reach_groups = {site: centre for site, centre in groups.items() if site not in used_sites}
    check_reach(plan, layout, macros, reach_groups, used_sites, report)
    if reach_groups:
        check_control_reach(plan, layout, netlist, macros, reach_groups, report)
    try:
        check_placement(layout, macros, sites, planned, report)
    except InputError as error:
        report.verdict('spare placement', False, str(error))

    items = (6 if changes else 5) + (1 if plan.control_reach is not None else 0)
    if report.failed:
        report.verdict('spares', False, '%d of %d items failed (%s)'
                       % (len(report.failed), items, ', '.join(report.failed)))
    else:
        report.verdict('spares', True, '%d of %d items pass' % (items, items))
    write_report(arguments.report, report)
    return 1 if report.failed else 0


def write_report(path, report):
    with open(path, 'w') as text:
        text.write('\n'.join(report.lines) + '\n')


if __name__ == '__main__':
    sys.exit(main())
