; expect: pos 2 cycles after a commit that sends POS
        pos 25
        store poslo
        commit 1 pos
        stop
