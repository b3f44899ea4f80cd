9b565461b6ec08d8f412356fbea6c22d
