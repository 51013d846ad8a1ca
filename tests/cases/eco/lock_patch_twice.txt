# The lock's AO32 input moved twice
patch__09367_      A3    _01524_        _01525_
patch__09367_  A3  _01524_  lock_decided
