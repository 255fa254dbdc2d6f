; expect: in the next cycle
        wait tick rx
        wait now rx
        stop
