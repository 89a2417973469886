# Reference model tests
