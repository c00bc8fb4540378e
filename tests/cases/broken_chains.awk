# Stitched DEF with two scan faults: chain 8 loses the link from its scan-in
# pad to its first register, and chain 3 is cut at register 100.
# Arguments: the chain list, then the DEF.

FNR == NR {
    if (($1 == 8 && $2 == 0) || ($1 == 3 && $2 == 100)) {
        name = $3
        gsub(/\[/, "\\[", name)
        gsub(/\]/, "\\]", name)
        cut["( " name " SCD ) "] = 1
    }
    next
}

{
    for (pin in cut) {
        at = index($0, pin)
        if (at > 0)
            $0 = substr($0, 1, at - 1) substr($0, at + length(pin))
    }
    print
}
