# Counted steps for ci.sh and signoff.sh. Every step runs, whatever the one
# before it gave.
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED"
    fi
}

# A step whose miss stands in signoff/pending under KEY. Its failure is
# counted apart, and a pass while the row is still there fails, since the
# row must then be removed.
listed=0

listed_step() {
    local key=$1 name=$2
    shift 2
    local row=0
    grep -q "^$key " signoff/pending 2>/dev/null && row=1
    echo "=== $name"
    if "$@"; then
        if [ "$row" = 1 ]; then
            failed=$((failed + 1))
            echo "=== $name: passed, but signoff/pending still lists $key: FAILED"
        else
            passed=$((passed + 1))
            echo "=== $name: passed"
        fi
    elif [ "$row" = 1 ]; then
        listed=$((listed + 1))
        echo "=== $name: FAILED, listed in signoff/pending as $key"
    else
        failed=$((failed + 1))
        echo "=== $name: FAILED"
    fi
}
