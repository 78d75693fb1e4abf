# ======================================================================
# test_power_activity.awk    Pin activity of a window VCD, as Tcl
# ======================================================================
# The VCD reader of OpenSTA left about 4% of this netlist's pins without
# activity although the file holds them, so each pin's transition
# density (per second) and high share are counted here and set as user
# activity. Only 0 and 1 count, and x or z neither toggles nor counts as
# high.

function bit_of(code, position) {
    return code SUBSEP position
}

function settle(key, value, now) {
    if (key in level) {
        if (level[key] == "1") high[key] += now - since[key]
        if ((level[key] == "0" && value == "1") || (level[key] == "1" && value == "0")) toggles[key]++
    }
    level[key] = value
    since[key] = now
}

BEGIN {
    depth = 0
    time = -1
}

/^\$scope / {
    depth++
    scope[depth] = $3
    next
}

/^\$upscope/ {
    depth--
    next
}

# Port and net names sit in the bench's dut scope, pins one scope below
/^\$var / {
    if (depth != 2 && depth != 3) next
    name = $5
    sub(/^\\/, "", name)
    if (depth == 3) name = scope[3] "/" name
    width = $3
    if (width == 1) {
        names[$4] = names[$4] SUBSEP name
        next
    }
    if (!match($6, /^\[[0-9]+:[0-9]+\]$/)) next
    split(substr($6, 2, length($6) - 2), range, ":")
    for (position = 0; position < width; position++) {
        index_bit = range[1] > range[2] ? range[2] + position : range[2] - position
        names[bit_of($4, position)] = names[bit_of($4, position)] SUBSEP name "[" index_bit "]"
    }
    vector[$4] = width
    next
}

/^#/ {
    time = substr($0, 2) + 0
    if (first == "") first = time
    next
}

/^[01xz]/ {
    settle(substr($0, 2), substr($0, 1, 1), time)
    next
}

/^b/ {
    code = $2
    if (!(code in vector)) next
    value = substr($1, 2)
    width = vector[code]
    while (length(value) < width) value = (substr(value, 1, 1) == "1" ? "0" : substr(value, 1, 1)) value
    for (position = 0; position < width; position++) {
        settle(bit_of(code, position), substr(value, width - position, 1), time)
    }
    next
}

# The timescale must be 1 ps
/^\$timescale/ {
    getline unit
    gsub(/[ \t]/, "", unit)
    if (unit != "1ps") {
        print "error \"VCD timescale is " unit ", not 1ps\""
        failed = 1
        exit 1
    }
}

END {
    if (failed) exit 1
    span = time - first
    if (span <= 0) {
        print "error \"VCD spans no time\""
        exit 1
    }
    print "set activity_span_ps " span
    for (key in names) {
        if (key in level) settle(key, level[key], time)
        count = split(names[key], listed, SUBSEP)
        density = (key in toggles ? toggles[key] : 0) / (span * 1e-12)
        share = (key in high ? high[key] : 0) / span
        for (n = 2; n <= count; n++) {
            printf "set {activity(%s)} {%g %g}\n", listed[n], density, share
        }
    }
}
