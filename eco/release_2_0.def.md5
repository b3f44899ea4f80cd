89922f406b4c11ef46097da6eb52cc81
