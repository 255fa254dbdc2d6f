; expect: above 0x5556
        set rate 0x5557
        stop
