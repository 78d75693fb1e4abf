# ======================================================================
# hold_buffers.awk    Hold-buffer counts against release goals
# ======================================================================
# Reads the line of flow/report_hold.tcl. A missing or unread line fails.

/^hold buffers +[0-9]+: [0-9]+ on scan paths/ {
    total = $3 + 0
    scan = $4 + 0
    found = 1
}

END {
    if (!found) {
        print "FAIL  hold buffers: no count in the report"
        exit 1
    }
    status = 0
    verdict = (scan <= scan_max) ? "PASS" : "FAIL"
    if (verdict == "FAIL") status = 1
    printf "%s  hold buffers on scan links %d, goal at most %d\n", verdict, scan, scan_max
    verdict = (total <= total_max) ? "PASS" : "FAIL"
    if (verdict == "FAIL") status = 1
    printf "%s  hold buffers in all %d, goal at most %d\n", verdict, total, total_max
    exit status
}
