/^spare_queue_sdfh_1\t/d
